source flow/common.tcl
source flow/fpe_top.backend.tcl
load_checkpoint $out/3_place_detail.odb {ss ff}
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The tree builder reads the shards' insertion delay from their timing views
# but turns it into wire length as delay over (R x C) per micron, which made
# a 0.34 ns latency into a 9 ns register tree. The shards' clock pins are
# balanced with the top's registers instead. Their own latency then comes on
# top, and is timed through their views.
repair_clock_inverters
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -root_buf $clock_buffer -buf_list [list $clock_buffer]

estimate_parasitics -placement
detailed_placement
report_stage $out/4_cts_tree
report_clock_skew > $out/4_cts.skew.txt

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again before repair.
set ::clock_tree_built 1
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics -placement

# clock arrival at each shard's pin against the top's registers
set view [open [lindex [block_views lib ss] 0]]
regexp {min_clock_tree_path.*?values\("([0-9.]+)"\).*?max_clock_tree_path.*?values\("([0-9.]+)"\)} [read $view] -> shard_min shard_max
close $view
set handle [open $out/4_cts.shard_clock.txt w]
puts $handle [format "top registers, mean arrival: %.1f ps" [mean_clock_arrival core_clk ss]]
puts $handle [format "shard clock pin to its registers (SS view): %.1f to %.1f ps" $shard_min $shard_max]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fpe_shard" *] -filter "name == core_clk"] {
  puts $handle [format "%s: %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $handle

set hold_margin $cts_hold_margin
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $out/4_cts
report_clock_skew >> $out/4_cts.skew.txt
save 4_cts
