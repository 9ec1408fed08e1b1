source flow/strict_spef.tcl
source flow/common.tcl
source flow/fpe_shard.eco.tcl
source flow/fpe_shard_clear.settings.tcl
load_checkpoint $out/6_base.odb {ss ff}
set ::clock_tree_built 1
remove_fillers

# Timing of the base picks where the clear enters each counter bit. The
# estimator serves single nets only after one whole estimate, which the
# extracted wires then replace; they go in ahead of the SDC, as sign-off
# reads them, and again after it for the loads that it sets.
estimate_parasitics_setup
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_base.spef
}
read_constraints flow/constraints/fpe_shard.func.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_base.spef
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
report_stage $out/5_clear_base

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the base as it stands
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}


# registers by their RTL names (the netlist escapes the brackets)
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  dict set registers $name $inst
}
proc register {name} {
  if {![dict exists $::registers $name]} { error "ECO: no register $name" }
  dict get $::registers $name
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is not connected" }
  return $net
}

# The registers have only QN, so each read below is of the inverted value.
proc inverted {name} { pin_net [register $name] QN }

# nets of the core reset's buffer tree, from core_rst_n
proc reset_tree_nets {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm core_rst_n] getNet]]
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} { lappend queue [pin_net $inst Y] }
    }
  }
  return $nets
}

# a counter bit's next-state AND with the core reset: its cell and other inputs
proc reset_and {flop} {
  set net [pin_net $flop D]
  if {[llength [$net getITerms]] != 2} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {![regexp {^AND[234]x} [[$driver getMaster] getName]]} { return {} }
  set reset {}
  set others {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $::reset_nets [$iterm getNet]] && $reset eq ""} {
      set reset $pin
    } else {
      lappend others $pin
    }
  }
  if {$reset eq ""} { return {} }
  list $driver $others
}
# New cells and nets. A net takes its cell's name with _y after it, since a
# net that shares an instance's name loses its parasitics in the SPEF read
# (STA-1652).
set added {}
set new_nets {}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] eco_clear_${name}_y]
  if {$net eq "NULL"} { error "ECO: net eco_clear_${name}_y exists" }
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}
# gate MASTER NAME {PIN NET ...}: output Y drives a new net of the cell's name
proc gate {master name pins} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster ${master}_ASAP7_75t_$::eco_clear_vt]
  if {$cell eq "NULL"} { error "ECO: no cell $master" }
  set inst [odb::dbInst_create $block $cell eco_clear_$name]
  if {$inst eq "NULL"} { error "ECO: instance eco_clear_$name exists" }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set out [new_net $name]
  [$inst findITerm Y] connect $out
  lappend ::added $inst
  return $out
}
# A pin (a register's D, by default) takes the net from a new gate, and the
# old net feeds the gate.
proc redrive {inst net {pin D}} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# For bits 1 to 31 the clear (AND keep) may enter any input of the AND, the
# reset's too, and takes the one with the most setup slack at SS.
set reset_nets [reset_tree_nets]
set entry_pin {}
foreach counter {0 1 2 3 4 5 6 7 8} {
  for {set bit 1} {$bit < 32} {incr bit} {
    set found [reset_and [register u_cfg.counters\[$counter\]\[$bit\]]]
    if {![llength $found]} continue
    set driver [lindex $found 0]
    set best ""
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set slack [get_property [get_pins [$driver getName]/$pin] slack_max]
      if {$best eq "" || $slack > $best_slack} {
        set best $pin
        set best_slack $slack
      }
    }
    dict set entry_pin $driver $best
  }
}

global_route -start_incremental

# stage 3: READ_CLEAR_COUNTER's address is valid as READ_COUNTER's (a
# counter below 9), so error_s4 falls for it
set error_s4 [register u_cfg.error_s4]
set error_s4_d [pin_net $error_s4 D]
proc request_inverted {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm req_data\[$bit\]] getNet]
  # through the port's buffers to the stage-3 register
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} { return [pin_net $inst QN] }
      if {[string match BUF* $master]} { set next [pin_net $inst Y] }
    }
    if {$next eq ""} { error "ECO: no stage-3 register behind req_data\[$bit\]" }
    set net $next
  }
}
# opcode in request bits 7:4, address in 23:8
set opcode_s3 [lmap bit {0 1 2 3} { pin_net [register u_cfg.opcode_s4\[$bit\]] D }]
set opcode_inverted [lmap bit {4 5 6 7} { request_inverted $bit }]
set address_inverted_s3 [lmap bit {8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23} { request_inverted $bit }]

set opcode3_is_6 [gate AND4x1 opcode3_is_6 [list A [lindex $opcode_inverted 3] B [lindex $opcode_s3 2] \
  C [lindex $opcode_s3 1] D [lindex $opcode_inverted 0]]]
set high_zero {}
foreach {a b c d} [lrange $address_inverted_s3 4 11] part {0 1} {
  lappend high_zero [gate AND4x1 address3_high_zero_$part [list A $a B $b C $c D $d]]
}
set high_zero [gate AND4x1 address3_high_zero [list A [lindex $high_zero 0] B [lindex $high_zero 1] \
  C [lindex $address_inverted_s3 12] D [lindex $address_inverted_s3 13]]]
set high_zero [gate AND3x1 address3_upper_zero [list A $high_zero B [lindex $address_inverted_s3 14] C [lindex $address_inverted_s3 15]]]
set low_in_range [gate AO31x2 address3_low_in_range [list A1 [lindex $address_inverted_s3 0] A2 [lindex $address_inverted_s3 1] \
  A3 [lindex $address_inverted_s3 2] B [lindex $address_inverted_s3 3]]]
set clear_valid_n [gate NAND3x1 clear_valid_s3_n [list A $opcode3_is_6 B $high_zero C $low_in_range]]
redrive $error_s4 [gate AND2x2 error_s4_d [list A $error_s4_d B $clear_valid_n]]

# stage 4: the slot's read_counter bit is set for opcode 6 as for 5, so the
# clear shares READ_COUNTER's reply data
set read_counter_s5 [register u_cfg.slot_pipe\[$slot_bit(5,read_counter)\]]
set read_counter_d [pin_net $read_counter_s5 D]
set opcode4_inverted [lmap bit {0 1 2 3} { inverted u_cfg.opcode_s4\[$bit\] }]
set opcode4_middle_zero [gate NOR2x1 opcode4_middle_zero [list A [lindex $opcode4_inverted 1] B [lindex $opcode4_inverted 2]]]
set opcode4_is_clear [gate AND4x1 opcode4_is_clear [list A [inverted u_cfg.error_s4] B [lindex $opcode4_inverted 3] \
  C [lindex $opcode4_inverted 0] D $opcode4_middle_zero]]
redrive $read_counter_s5 [gate OR2x2 read_counter_s4 [list A $read_counter_d B $opcode4_is_clear]]

# stage 10: the clear, from the opcode that the slot's reply entry holds
# (bit 17 of the entry's head is opcode bit 1: 1 for opcode 6, 0 for 5)
proc slot10_inverted {field} { inverted u_cfg.slot_pipe\[$::slot_bit(10,$field)\] }
set entry_inverted [list [slot10_inverted entry0] [slot10_inverted entry1]]
set entry_true [lmap bit {0 1} { gate INVx1 entry10_$bit [list A [lindex $entry_inverted $bit]] }]
set entry_select {}
foreach entry {0 1 2 3} {
  set literal0 [expr {$entry & 1 ? [lindex $entry_true 0] : [lindex $entry_inverted 0]}]
  set literal1 [expr {$entry & 2 ? [lindex $entry_true 1] : [lindex $entry_inverted 1]}]
  lappend entry_select [gate AND2x2 entry10_is_$entry [list A $literal0 B $literal1]]
}
set head_inverted [lmap entry {0 1 2 3} { inverted u_cfg.entry_head\[$entry\]\[17\] }]
set opcode10_low [gate AO22x1 opcode10_bit1_n_low [list A1 [lindex $entry_select 0] A2 [lindex $head_inverted 0] \
  B1 [lindex $entry_select 1] B2 [lindex $head_inverted 1]]]
set opcode10_high [gate AO22x1 opcode10_bit1_n_high [list A1 [lindex $entry_select 2] A2 [lindex $head_inverted 2] \
  B1 [lindex $entry_select 3] B2 [lindex $head_inverted 3]]]
set opcode10_inverted [gate OR2x2 opcode10_bit1_n [list A $opcode10_low B $opcode10_high]]
set clear_slot [gate NOR3x1 clear_slot_s10 [list A [inverted u_cfg.execute\[10\]] B [slot10_inverted read_counter] C $opcode10_inverted]]

set clear_s10 [gate AND2x2 clear_s10 [list A $clear_slot B [inverted host_down_q]]]

# counter select by the slot's address
set address_inverted [lmap bit {0 1 2 3} { slot10_inverted address$bit }]
set address_true [lmap bit {0 1 2 3} { gate INVx1 address10_$bit [list A [lindex $address_inverted $bit]] }]

# Counter c restarts: bits 1 to 31 load zero, and bit 0 loads the counter's
# event of this cycle. The base's next-state gate of each bit ANDs the core
# reset, which arrives late from its port, with the rest of the bit's logic.
# The clear goes into the rest (the next bit ANDed with keep, and for bit 0
# the next bit exclusive-ORed with the present bit when cleared, which gives
# the event), so that the reset's path keeps its base delay. A bit whose gate
# is not such an AND takes the clear at its D pin, after the reset, which
# then needs no term of its own, since the base's D is zero in reset.
set at_gate 0
foreach counter {0 1 2 3 4 5 6 7 8} {
  set literals {}
  foreach bit {0 1 2 3} {
    lappend literals [expr {$counter >> $bit & 1 ? [lindex $address_true $bit] : [lindex $address_inverted $bit]}]
  }
  set select [gate AND4x1 counter${counter}_select [list A [lindex $literals 0] B [lindex $literals 1] C [lindex $literals 2] D [lindex $literals 3]]]
  set keep [gate NAND2x1 counter${counter}_keep [list A $clear_s10 B $select]]
  for {set bit 1} {$bit < 32} {incr bit} {
    set flop [register u_cfg.counters\[$counter\]\[$bit\]]
    set found [reset_and $flop]
    if {[llength $found]} {
      set driver [lindex $found 0]
      set pin [dict get $entry_pin $driver]
      redrive $driver [gate AND2x2 counter${counter}_d$bit [list A [pin_net $driver $pin] B $keep]] $pin
      incr at_gate
    } else {
      redrive $flop [gate AND2x2 counter${counter}_d$bit [list A [pin_net $flop D] B $keep]]
    }
  }
  set flop [register u_cfg.counters\[$counter\]\[0\]]
  set present [gate NOR2x1 counter${counter}_bit0_cleared [list A $keep B [pin_net $flop QN]]]
  set found [reset_and $flop]
  if {![llength $found]} { error "ECO: bit 0 of counter $counter has no AND with the core reset at its D" }
  lassign $found driver others
  if {[llength $others] == 1} {
    set pin [lindex $others 0]
    redrive $driver [gate XOR2x2 counter${counter}_d0 [list A [pin_net $driver $pin] B $present]] $pin
  } elseif {[llength $others] == 2} {
    lassign $others first second
    set rest [gate AND2x2 counter${counter}_d0_rest [list A [pin_net $driver $first] B [pin_net $driver $second]]]
    set next [gate XOR2x2 counter${counter}_d0 [list A $rest B $present]]
    redrive $driver $next $first
    redrive $driver $next $second
  } else {
    error "ECO: bit 0 of counter $counter: [llength $others] inputs beside the reset"
  }
  incr at_gate
}
puts "ECO: the clear enters $at_gate of 288 counter bits ahead of their reset gate, the rest at D"
puts "ECO: [llength $added] cells added, [llength $new_nets] nets made"
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { error "ECO: net [$net getName] shares an instance's name" }
}

# Each new cell starts at the centre of the pins that it joins, and is
# legalized below.
foreach inst $added {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
      lassign [$owner getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  $inst setPlacementStatus PLACED
}
# a new cell whose neighbours are new too takes a second pass
foreach inst $added {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst} continue
      lassign [$owner getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} { $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
}

# the changed nets
set changed_nets $new_nets
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name]} continue
  if {[dict get $nets_before $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} { lappend changed_nets $net }
}

# The edits leave the estimator with nets that it has not estimated, and the
# repairs would stop on them (EST-0104), so the whole design is estimated
# again and the base's wires read again over it. The changed nets are then
# estimated anew, since the base's wires no longer match their pins.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_base.spef
}
foreach net $changed_nets {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}
sta::delays_invalid
report_stage $out/5_clear_edit

# Repairs on the new cells and their nets. Every other cell and net is held
# (dont-touch), so that the rest of the shard, signed off with its own
# margins, stays as it is. A base net that a new cell joins keeps its held
# loads, and repair_design stops with RSZ-3006 where it would buffer one, so
# base nets are held too.
set open_nets {}
foreach net $new_nets { dict set open_nets $net 1 }
set held {}
foreach inst [$block getInsts] {
  if {$inst in $added || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[dict exists $open_nets $net] || [$net isSpecial] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "ECO: [llength $added] cells and [dict size $open_nets] nets open to repair, [llength $held] objects held"
est::set_parasitics_src placement
repair_design -slew_margin $eco_clear_slew_margin -cap_margin 10
repair_timing -setup -setup_margin $eco_clear_setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
repair_timing -hold -setup_margin 0 -hold_margin $eco_clear_hold_margin
foreach object $held {
  $object setDoNotTouch 0
}

# A clear gate at a counter's D lengthens the core reset's path into it,
# which the tree's hold repair may already have lengthened with hold buffers
# on the reset's buffer tree, for the short reset paths that share their net.
# A load of such a buffer whose setup stays short of the ECO's margin takes
# the buffer's input net instead, where its hold keeps
# eco_clear_bypass_hold_margin at every corner; the buffer keeps its other
# loads. Each move is judged on the estimated wires of the two nets and
# taken back if it fails either test.
proc pin_slacks {pin} {
  set p [get_pins $pin]
  list [get_property $p slack_max] [get_property $p slack_min]
}
proc reestimate {nets} {
  foreach net $nets { est::estimate_parasitic_net [sta::find_net [$net getName]] }
  sta::delays_invalid
}
set bypassed {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set moves 0
  foreach net [dict keys [reset_tree_nets]] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match hold* [$driver getName]]} continue
    set in_net [pin_net $driver A]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [$iterm getName]
      lassign [pin_slacks $pin] setup hold
      if {$setup >= $eco_clear_setup_margin} continue
      $iterm disconnect
      $iterm connect $in_net
      reestimate [list $net $in_net]
      lassign [pin_slacks $pin] new_setup new_hold
      if {$new_hold >= $eco_clear_bypass_hold_margin && $new_setup > $setup} {
        puts [format "ECO: %s moved from %s's output to its input: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
          $pin [$driver getName] $setup $new_setup $hold $new_hold]
        lappend bypassed $pin
        incr moves
      } else {
        puts [format "ECO: %s kept on %s's output: moved, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
          $pin [$driver getName] $setup $new_setup $hold $new_hold]
        $iterm disconnect
        $iterm connect $net
        reestimate [list $net $in_net]
      }
    }
  }
  if {!$moves} break
}
puts "ECO: [llength $bypassed] reset loads moved ahead of a hold buffer"
report_stage $out/5_clear_bypass

# The new cells join the supplies only now: the estimator would otherwise
# stop the repairs on the supply nets' changed connections (EST-0104).
global_connect

# Only new and resized cells are legalized: the rest stay LOCKED.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  lappend changed $inst
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $changed {
  if {[dict exists $cells_before [$inst getName]]} { incr moved }
}
puts "ECO: [llength $changed] cells new or changed, $moved of them in the base"
report_stage $out/5_clear_placed

# Nets of every changed cell and every net whose connections changed lose
# their wires. As in the base's ECO, so do the signal nets of untouched cells
# within eco_neighbour_um of a change, because the router once found no access
# point on such a neighbour's pin (DRT-1231). Clock nets keep their wires:
# the tree is frozen.
set reach [expr {round($eco_neighbour_um * $units)}]
set boxes [lmap inst $changed {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}]
set reroute $changed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || $inst in $changed} continue
  set box [$inst getBBox]
  foreach near $boxes {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      lappend reroute $inst
      break
    }
  }
}
proc frozen_net {net} {
  expr {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"}
}
set touched {}
foreach net $changed_nets { dict set touched [$net getName] $net }
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} continue
  dict set touched $name $net
}
foreach inst $reroute {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [frozen_net $net]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[frozen_net $net]} { error "ECO: clock net $name would be routed again" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: cells changed [llength $changed], cells beside them [expr {[llength $reroute] - [llength $changed]}], nets rerouted [dict size $touched]"
global_route -end_incremental
report_stage $out/5_clear_global

if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  save 5_clear_global
  exit
}

# Non-default rules come off every net while the router works and go back
# after it, as in the top's I/O ECO: the router checks the tree's wires
# against twice the spacing that the base's route laid them at
# (design review, findings L19 and L20).
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  lappend ndr_nets $net $rule
  $net setNonDefaultRule NULL
}
puts "ECO: non-default rules taken off for the route: [expr {[llength $ndr_nets] / 2}] nets"

# On a pin without an access point (DRT-1231) the nets that the log names
# lose their wires and the route runs again, at most twice.
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set_thread_count $route_threads
set log $out/5_route_clear.log
if {![file exists $log]} { error "ECO route: no stage log $log to read the router's messages from" }
set attempt 0
set done_pins {}
while {[catch {detailed_route -output_drc $out/5_route_clear.drc.rpt -verbose 1} message]} {
  incr attempt
  if {![string match *DRT-1231* $message] || $attempt > 2} { error "ECO route: $message" }
  set handle [open $log]
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  set nets {}
  foreach {- name} $found {
    if {$name in $done_pins} continue
    lappend done_pins $name
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { error "ECO route: no pin $name" }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![frozen_net $net] && ![dict exists $ndr_nets $net]} { lappend nets $net }
  }
  if {![llength $nets]} { error "ECO route: DRT-1231 on no new pin of a signal net" }
  puts "ECO route, attempt $attempt: DRT-1231, [llength $nets] nets routed again"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
foreach {net rule} $ndr_nets {
  $net setNonDefaultRule $rule
}
check_antennas -report_file $out/5_route_clear.antenna.txt
save 5_route_clear
