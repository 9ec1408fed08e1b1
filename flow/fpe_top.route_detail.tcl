# Detailed routing of the top. Run top_route_2 stalled at 6 to 8 markers
# (metal spacing on M3) from its 16th to its 27th iteration, so this stage
# stops after DRT_END_ITER iterations, writes the router's markers every 5,
# saves that database as 5_route_detail_first, and then, for at most
# DRT_REPAIR_ROUNDS rounds, destroys the wires of every signal net that a
# marker names and routes again on the kept guides.
#
# DRT_RESUME_FIRST=1 in the environment (not on the stage's command) starts
# from the saved first routed database of an earlier run of this stage on the
# same inputs, and runs only the repair rounds.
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
set repair_rounds [expr {[info exists ::env(DRT_REPAIR_ROUNDS)] ? $::env(DRT_REPAIR_ROUNDS) : 2}]
set_thread_count $route_threads
if {!$resume} {
  detailed_route \
    -output_drc $out/5_route_detail.drc.rpt -output_maze $out/5_route_detail.maze.log -verbose 1 \
    -droute_end_iter $end_iter -drc_report_iter_step 5
  save 5_route_detail_first
}

# The router's report: a 'violation type' line opens each marker, and its
# 'srcs:' line names the nets as net:NAME. A marker without a net is counted
# and left to the sign-off's routing check, since destroying wires cannot
# clear it.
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
    puts "route repair: $report has $markers markers, of which [expr {$markers - $named}] name no net"
  }
  return [list $markers $nets $named]
}

set block [ord::get_db_block]
set report $out/5_route_detail.drc.rpt
for {set round 1} {$round <= $repair_rounds} {incr round} {
  lassign [marker_nets $report] markers nets named
  puts "route repair: $markers markers before round $round, on nets: $nets"
  # Run top_route_3 left markers between signal wires and the supply's via
  # stacks on M3; the supply stays, and only the signal nets are routed again.
  set signal_nets {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route repair: marker net $name is not in the design" }
    if {[$net isSpecial]} continue
    lappend signal_nets $net
  }
  if {![llength $signal_nets]} break
  foreach net $signal_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set report $out/5_route_detail.repair$round.drc.rpt
  detailed_route -output_drc $report -verbose 1 -droute_end_iter $end_iter
}
lassign [marker_nets $report] markers nets
puts "route repair: $markers markers at the end"

check_antennas -report_file $out/5_route_detail.antenna.txt
save 5_route_detail
