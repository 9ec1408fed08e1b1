source flow/common.tcl
load_checkpoint $out/3_place_global.odb {ss}
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# slew, capacitance and fanout
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

# setup, with the clocks still ideal
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $out/3_place_detail
save 3_place_detail
write_def $out/3_place_detail.def
