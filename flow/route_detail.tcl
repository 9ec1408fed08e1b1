source flow/common.tcl
load_checkpoint $out/5_route_global.odb {ss}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set_thread_count $route_threads
detailed_route \
  -output_drc $out/5_route_detail.drc.rpt -output_maze $out/5_route_detail.maze.log -verbose 1

check_antennas -report_file $out/5_route_detail.antenna.txt
save 5_route_detail
