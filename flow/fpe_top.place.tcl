source flow/common.tcl
load_checkpoint $out/3_place_detail.odb {ss}
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {box} {
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}
}

# a port buffer beside the pin, inside the core
proc buffer_port {name load} {
  set block [ord::get_db_block]
  set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / $::dbu}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / $::dbu}]
  set buffer_name [string map {[ _ ] {}} $name]_port_buffer
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::primary_vt {*}$load -location [list $x $y] -buffer_name $buffer_name
}

# test_mode is held by case analysis, which buffer_ports passes over
buffer_port test_mode [list -net [get_nets [[[$block findBTerm test_mode] getNet] getName]]]

# The top's chains are stitched after buffer_ports, so their scan ports
# reach the ends of each chain, far across the die, without a buffer. Each
# gets its port buffer here, and the wires are repaired like any other.
foreach chain [concat $core_chains $host_chains] {
  set scan_in [[[$block findBTerm "scan_in\[$chain\]"] getNet] getName]
  buffer_port "scan_in\[$chain\]" [list -net [get_nets $scan_in]]
  buffer_port "scan_out\[$chain\]" [list -load_pins [get_ports "scan_out\[$chain\]"]]
}
# The test ports stand on the west edge, so a chain that ends in an east
# shard crosses the die to its scan_out pin, which func holds to the 0.5 ns
# output budget. Each chain gets a pipeline flop beside its port buffer, with
# D and SI on the chain and SE tied low: the shards' chains and, since run
# top_route_2 found the top's chain 38 ending 90 ps late at that budget, the
# top's own chains too. The host chain's flop takes host_clk. A chain grows
# by one flop, whose inversion the shift simulation counts like any other.
set core_clock_net [[$block findBTerm core_clk] getNet]
set host_clock_net [[$block findBTerm host_clk] getNet]
set pipe_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$primary_vt]
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set clock_net [expr {$chain in $host_chains ? $host_clock_net : $core_clock_net}]
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [$buffer getName], not by its port buffer"
  }
  set input [$buffer findITerm A]
  set chain_net [$input getNet]
  lassign [$buffer getLocation] x y
  # The flop and its tie start a few microns inward of the port buffer, the
  # tie beyond the flop: run top_route_3 legalized all three on one spot, and
  # the ties' wires then crowded the grid's via stacks by the west edge
  # (review finding L5).
  set inward [expr {$x < ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2 ? 1 : -1}]
  set flop [odb::dbInst_create $block $pipe_master scan_pipe$chain]
  $flop setLocation [expr {$x + $inward * 3 * $dbu}] $y
  $flop setPlacementStatus PLACED
  set tie [odb::dbInst_create $block $tie_master scan_pipe_tie$chain]
  $tie setLocation [expr {$x + $inward * 6 * $dbu}] $y
  $tie setPlacementStatus PLACED
  # the net takes a name of its own: one named like the flop stopped
  # sign-off's netlist reader in run top_route_3
  set pipe_net [odb::dbNet_create $block scan_pipe_q$chain]
  set enable_net [odb::dbNet_create $block scan_pipe_enable$chain]
  $input disconnect
  $input connect $pipe_net
  [$flop findITerm QN] connect $pipe_net
  [$flop findITerm D] connect $chain_net
  [$flop findITerm SI] connect $chain_net
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  [$tie findITerm [lindex $tie_low 1]] connect $enable_net
}
# The shards' scan outputs leave through a long wire inside the shard, so
# their slew climbs 5.5 to 7.8 ps for each fF of load outside (the shard's
# views, timed on its extracted wires), against at most 4.9 on any other
# output. In run top_route_6 all three slew misses at FF lay behind them
# (up to 0.415 ns at place15665/A), and repair_design does not buffer a net
# that a shard drives. Each gets a buffer at its pin, so that the shard
# drives only that buffer.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^scan_out\[([0-9]+)\]$} $pin_name -> bit]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::primary_vt -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name [$inst getName]_scan_out${bit}_buffer
  }
}
global_connect
set_placement_padding -masters [list [$tie_master getName]] -left 1 -right 1
detailed_placement
set_placement_padding -masters [list [$tie_master getName]] -left 0 -right 0

# repair_design passes over a net under case analysis, and test_mode's net,
# one port buffer to the eight shards across the die, kept 2.51 ns of slew in
# run top_route_3 (review finding L7): its case analysis is lifted for the
# repair and set again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_um
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# The flow has timed the lane ports to the ECO's budgets, and sign-off
# times them to the base budgets.
set report {}
estimate_parasitics -placement
proc worst_slack_through {args} {
  set worst 1e9
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set lane_inputs [get_ports {ing*_valid ing*_desc[*]}]
set lane_outputs [get_ports {ing*_ready vrd*_valid vrd*_verdict[*]}]
proc lane_port_line {label} {
  format "%s: inputs %.1f ps, outputs %.1f ps" $label \
    [worst_slack_through -from $::lane_inputs] [worst_slack_through -to $::lane_outputs]
}
proc slack_line {label} {
  format "%s: setup WNS %.1f ps, TNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]
}
lappend report [slack_line "ECO lane budgets"]
report_checks -path_delay max -from $lane_inputs -format full_clock_expanded > $out/3_place.eco_inputs.txt
report_checks -path_delay max -to $lane_outputs -format full_clock_expanded > $out/3_place.eco_outputs.txt
lappend report [lane_port_line "lane ports at 600 and 680 ps"]
set_input_delay -clock core_clk -max 450 $lane_inputs
set_output_delay -clock core_clk -max 500 $lane_outputs
lappend report [lane_port_line "lane ports at 450 and 500 ps"]
lappend report [slack_line "base budgets"]

# cells, taps and shard outlines over the core less the keep-out
set counts {cells 0 buffers 0 flops 0 taps 0}
set areas {cells 0.0 taps 0.0 shards 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas shards [expr {[dict get $areas shards] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match {BUF*} [$master getName]]} { dict incr counts buffers }
    if {[$master isSequential]} { dict incr counts flops }
  }
}
set keep_out [lindex [$block getBlockages] 0]
set core [expr {[area_um2 [$block getCoreArea]] - [area_um2 [$keep_out getBBox]]}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas shards]}]

lappend report [format "cells %d (%d flops, %d buffers), taps %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts taps]]
lappend report [format "area: cells %.1f um2, taps %.1f um2, shards %.1f um2, core less keep-out %.1f um2" \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas shards] $core]
lappend report [format "utilization %.4f" [expr {$used / $core}]]

set handle [open $out/3_place.top.txt w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]

report_stage $out/3_place
save 3_place
