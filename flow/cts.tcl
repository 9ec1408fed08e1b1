source flow/common.tcl
load_checkpoint $out/3_place_detail.odb {ss ff}
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints flow/constraints/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $out/4_cts
save 4_cts
