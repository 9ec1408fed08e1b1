# Detailed routing of the top. Run top_route_2 stalled at 6 to 8 markers
# (metal spacing on M3) from its 16th to its 27th iteration, so this stage
# stops after DRT_END_ITER iterations and writes the router's markers every
# DRT_REPORT_STEP iterations, for the repair stage to read.
source flow/common.tcl
load_checkpoint $out/5_route_global.odb {ss}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 30}]
set_thread_count $route_threads
detailed_route \
  -output_drc $out/5_route_detail.drc.rpt -output_maze $out/5_route_detail.maze.log -verbose 1 \
  -droute_end_iter $end_iter -drc_report_iter_step 5

check_antennas -report_file $out/5_route_detail.antenna.txt
save 5_route_detail
