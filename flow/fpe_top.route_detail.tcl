# Detailed routing of the top. Run top_route_2 stalled at 6 to 8 markers
# (metal spacing on M3) from its 16th to its 27th iteration, so this stage
# stops after DRT_END_ITER iterations, writes the router's markers every 5,
# and saves that database as 5_route_detail_first too. Run top_route_3 tried
# to clear the last markers by routing their nets again in the same session:
# the router then found 507 markers on the whole routed top, 504 after one
# more iteration of 25 minutes, and stopped on a pin without an access point
# (DRT-1231), so the markers now stand for sign-off's routing check.
#
# DRT_RESUME_FIRST=1 in the environment (not on the stage's command) starts
# from the saved first routed database of an earlier run of this stage on the
# same inputs.
source flow/common.tcl
set resume [expr {[info exists ::env(DRT_RESUME_FIRST)] && $::env(DRT_RESUME_FIRST)}]
if {$resume} {
  load_checkpoint $out/5_route_detail_first.odb {ss}
} else {
  load_checkpoint $out/5_route_global.odb {ss}
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 30}]
set_thread_count $route_threads
if {!$resume} {
  detailed_route \
    -output_drc $out/5_route_detail.drc.rpt -output_maze $out/5_route_detail.maze.log -verbose 1 \
    -droute_end_iter $end_iter -drc_report_iter_step 5
  save 5_route_detail_first
}

# The router's report: a 'violation type' line opens each marker, and its
# 'srcs:' line names the nets as net:NAME.
proc marker_nets {report} {
  set handle [open $report]
  set markers 0
  set nets {}
  set named 0
  while {[gets $handle line] >= 0} {
    if {[string match {*violation type:*} $line]} {
      incr markers
    } elseif {[string match {*srcs:*} $line]} {
      set found [regexp -all -inline {net:(\S+)} $line]
      if {[llength $found]} { incr named }
      foreach {- name} $found { if {$name ni $nets} { lappend nets $name } }
    }
  }
  close $handle
  if {$named != $markers} {
    puts "router markers: $report has $markers markers, of which [expr {$markers - $named}] name no net"
  }
  return [list $markers $nets $named]
}

set report $out/5_route_detail.drc.rpt
lassign [marker_nets $report] markers nets
puts "router markers at the end: $markers, on nets: $nets"

check_antennas -report_file $out/5_route_detail.antenna.txt
save 5_route_detail
