source flow/common.tcl
load_checkpoint $out/2_pdn.odb {ss}
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# port buffers; the fanout limit makes repair build trees rather than chains
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$primary_vt
set_max_fanout $max_fanout [current_design]

# A run may keep the timing-driven passes from keeping their buffers
# (gpl_keep_resize_below_overflow, flow/fpe_top12.overrides.tcl).
set keep_resize {}
if {[info exists gpl_keep_resize_below_overflow]} {
  set keep_resize [list -keep_resize_below_overflow $gpl_keep_resize_below_overflow]
}
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1 {*}$keep_resize
source scripts/scan_stitch.tcl

# A tie cell beside each constant pin, the SRAM write masks included. This
# comes after the chains, which take the scan inputs off the tie net.
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$pin
}

estimate_parasitics -placement
report_stage $out/3_place_global
save 3_place_global
