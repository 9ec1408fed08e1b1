source flow/platform.tcl

set design $::env(DESIGN)
set out $::env(OUT_DIR)
source flow/$design.settings.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]

proc read_views {corners} {
  global tech_lef cell_lefs sram_lefs
  # the kit's Liberty has timing groups on output pins
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs [block_views lef]] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs [string toupper $corner]] $::sram_libs [block_views lib $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# hardened blocks of this level: their abstract and a timing view a corner
proc block_views {kind {corner ""}} {
  set views {}
  foreach block $::hardened_blocks {
    if {$kind eq "lef"} {
      lappend views build/$block/$block.lef
    } else {
      lappend views build/$block/${block}_[string toupper $corner].lib
    }
  }
  return $views
}

proc load_checkpoint {odb corners} {
  read_views $corners
  read_db $odb
}

proc read_constraints {sdc} {
  source flow/strict_sdc.tcl
  set ::flow_scan_free 1
  read_sdc $sdc
  set report $::out/[file rootname [file tail $sdc]].check_setup.txt
  check_setup -verbose > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    error "check_setup is not clean, see $report"
  }
}

proc estimate_parasitics_setup {} {
  source $::platform_dir/setRC.tcl
  # clock nets go on M5, whose resistance is a third of the platform's estimate
  set_wire_rc -clock -layer M5
}

proc save {stage} {
  write_db $::out/$stage.odb
}

# standard cells, taps and macros over the core, as signoff counts them
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  expr {$used / (double([$core dx]) * [$core dy])}
}

proc report_stage {prefix} {
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} { incr flops }
  }
  set dbu [$block getDbUnitsPerMicron]
  set summary [format "cells %d\nflops %d\ncell_area_um2 %.1f\nutilization %.4f\nwns_ps %.1f\ntns_ps %.1f\nworst_hold_ps %.1f" \
    $cells $flops [expr {$area / $dbu / $dbu}] [utilization] [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set handle [open $prefix.summary.txt w]
  puts $handle $summary
  close $handle
  puts $summary
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $prefix.setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
}

# A run's own settings and procedures, such as release 1.2's top's
# (flow/fpe_top12.overrides.tcl), go in last, so that they can replace those
# above.
if {[info exists ::env(FLOW_OVERRIDES)]} {
  source $::env(FLOW_OVERRIDES)
}
