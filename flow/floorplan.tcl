source flow/common.tcl
read_views {ss}
if {[info exists ::env(SYNTH_NETLIST)]} {
  read_verilog $::env(SYNTH_NETLIST)
} else {
  read_verilog $out/1_synth.v
}
link_design $design
source scripts/scan_swap.tcl
read_constraints flow/constraints/$design.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
# macro origins on this grid put the SRAM pins on M4 tracks
set macro_grid 0.048

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc snap {value step} {
  expr {round(floor($value / $step + 1e-6)) * $step}
}

proc cell_areas {} {
  set cells 0.0
  set macros 0.0
  set taps 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + [master_area $master]}]
    } else {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  list $cells $macros $taps
}

proc clear_floorplan {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    } elseif {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus UNPLACED
    }
  }
}

# the level's macro and pin placement, on the core given in core_box
source flow/$design.floorplan.tcl

lassign [cell_areas] cell_area macro_area
set taps_area 0.0
set free_area [expr {($cell_area + $macro_area) / $utilization + $keep_out_area}]
for {set pass 1} {$pass <= 5} {incr pass} {
  set core_box [outline $free_area]
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area $core_box
  source $platform_dir/openRoad/make_tracks.tcl
  place_macros
  tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  lassign [cell_areas] cell_area macro_area taps_area
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keep_out_area}]
  set measured [expr {($cell_area + $macro_area + $taps_area) / $core_area}]
  puts [format "floorplan pass %d: core %.2f x %.2f um, utilization %.4f" \
    $pass [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $measured]
  if {abs($measured - $utilization) <= $utilization_tolerance / 2} break
  clear_floorplan
  set free_area [expr {($cell_area + $macro_area + $taps_area) / $utilization + $keep_out_area}]
}
if {abs($measured - $utilization) > $utilization_tolerance} {
  error "floorplan: utilization $measured is off the target $utilization"
}

place_blockages
suppress_message PPL 70
place_ports

source scripts/floorplan_checks.tcl
check_macros $block

set handle [open $out/2_floorplan.area.txt w]
puts $handle [format "core %.2f x %.2f um\ncells %.1f um2\nmacros %.1f um2\ntaps %.1f um2\nutilization %.4f" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $cell_area $macro_area $taps_area $measured]
close $handle
save 2_floorplan
