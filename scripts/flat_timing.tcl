# usage: sta -exit scripts/flat_timing.tcl, one corner and one mode a session
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_V)
set shard_netlist $::env(FLAT_SHARD_V)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set shard_spef [expr {[info exists ::env(FLAT_SHARD_SPEF)] ? $::env(FLAT_SHARD_SPEF) : ""}]
set sdc_design [expr {[info exists ::env(FLAT_SDC_DESIGN)] ? $::env(FLAT_SDC_DESIGN) : "fpe_top"}]
set sdc flow/constraints/$sdc_design.$mode.sdc

set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/platform.tcl

set missing {}
foreach file [concat $top_netlist $shard_netlist $top_spef $shard_spef $sdc [cell_libs $corner] $sram_libs] {
  if {![file exists $file]} { lappend missing $file }
}
if {[llength $missing]} {
  foreach file $missing { puts "FAIL missing file $file" }
  puts "FLAT TIMING FAIL $mode $corner"
  exit 1
}

sta::set_thread_count 3
foreach lib [concat [cell_libs $corner] $sram_libs] {
  read_liberty $lib
}
read_verilog $shard_netlist
read_verilog $top_netlist
link_design fpe_top

# parasitics of the top and of each shard copy, or wire load estimates
if {$top_spef ne ""} {
  read_spef $top_spef
  for {set shard 0} {$shard < 8} {incr shard} {
    read_spef -path u_shard$shard $shard_spef
  }
} else {
  puts "note: no SPEF read, wires are not estimated"
}
# The trees are built: clocks propagate through the top's tree and, flat,
# through each shard's own. The SDC's port budgets count from the mean clock
# arrival of the registers, which reads propagated clocks only with this flag
# set before the SDC (the first version set it after, and every port budget
# then counted from the edge). Flat, the shards' registers join that mean.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Flat, the shards' registers join the mean clock arrival from which the
# SDC counts the port budgets (770 ps against the 609 ps of the top's own
# registers, in run top_route_3), so port paths here are shifted by that
# difference. The script judges the paths from register to register, across
# the shards' edges, and prints the port paths without judging them: the
# sign-off run times those against the top's own mean.
proc worst_slack {kind args} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set registers [all_registers]
set data_pins [all_registers -data_pins]
set failed 0
foreach {check kind} {setup max hold min} {
  set wns [worst_slack $kind -from $registers -to $data_pins]
  if {$wns >= 1e9} {
    puts "FAIL no register-to-register path found for $check"
    set failed 1
    continue
  }
  # get_property gives slack in the Liberty's unit, ps
  puts [format "%s %s %s, register to register: WNS %.1f ps" $mode $corner $check $wns]
  if {$wns < 0} {
    set failed 1
    report_checks -path_delay $kind -from $registers -to $data_pins -group_path_count 3 -format end
    report_checks -path_delay $kind -from $registers -to $data_pins -digits 1
  }
  set all [sta::worst_slack_cmd $kind]
  puts [format "%s %s %s, every path (ports not judged here): WNS %.1f ps" $mode $corner $check [expr {$all * 1e12}]]
}

if {$failed} {
  puts "FLAT TIMING FAIL $mode $corner"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
