# every SPEF read stops on a pin that it cannot find (review finding L21)
source flow/strict_spef.tcl
source flow/common.tcl
source flow/extraction.tcl
source flow/$design.eco.tcl
# the routed database that the stage starts from: the top's names stage
# comes ahead of it, so that no net shares a cell's name when the SPEF is read
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route_detail"}]
# the corners of the session: a level may name fewer (ECO_CORNERS)
set eco_corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : "ss ff"}]
# the stage's own name (ECO_TO), for a level that makes more than one pass
# The wires come extracted from flow/eco_clock_slew.tcl's session: extraction
# drops the router's patches from the database, and in the session that then
# routed, the top's second pass started from 550,000 markers.
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_route_eco"}]
load_checkpoint $out/$eco_from.odb $eco_corners
set ::clock_tree_built 1
# A pass on sign-off's own extraction (ECO_SPEF_DIR, its parasitics folder
# with one SPEF a corner) times the paths as sign-off did.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner $eco_corners { read_spef -corner $corner $::env(ECO_SPEF_DIR)/[string toupper $corner].spef }
  read_constraints flow/constraints/$design.func.sdc
  foreach corner $eco_corners { read_spef -corner $corner $::env(ECO_SPEF_DIR)/[string toupper $corner].spef }
} else {
  read_extracted $out/5_route_eco.in.spef flow/constraints/$design.func.sdc $eco_corners
}
set_dont_use $dont_use_cells
# A level that asks for long-wire or setup repair gives the repairer the
# kit's wire values, for the nets that it makes or changes (RSZ-0089 without
# them); the other nets keep their extracted values.
if {[info exists eco_max_wire_um] || [info exists eco_setup_margin] || [info exists eco_hold_margin]} {
  estimate_parasitics_setup
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
report_stage $out/${eco_to}_before

set block [ord::get_db_block]
set moved_before {}
foreach inst [$block getInsts] {
  dict set moved_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# clock leaf drivers whose register pins were slow at the typical corner
set drivers_file [expr {[info exists ::env(ECO_DRIVERS)] ? $::env(ECO_DRIVERS) : "$out/5_route_eco.clock_drivers.txt"}]
set drivers {}
if {$drivers_file ne ""} {
  set handle [open $drivers_file]
  set drivers [string trim [read $handle]]
  close $handle
}
set stronger [[ord::get_db] findMaster $eco_clock_buffer]
foreach name $drivers {
  set inst [$block findInst $name]
  puts "$name: [[$inst getMaster] getName] to $eco_clock_buffer"
  $inst swapMaster $stronger
}

# Edits of the level's own, named in its $design.eco.tcl (eco_edits): they
# may add nets whose wires are to be routed again to eco_nets_touched.
set eco_nets_touched {}
if {[llength [info procs eco_edits]]} { eco_edits }

# Slew and load on nets that the functional mode holds constant: the first
# whole run of the top found test_mode's net, from one port buffer to the
# eight shards, at 2.5 ns of slew. Case analysis on the ports named in
# eco_free_ports is lifted for repair_design and set again after it. A level
# may set its own slew margin (eco_slew_margin) and a longest wire between
# buffers (eco_max_wire_um).
if {[info exists eco_free_ports] && [llength $eco_free_ports]} {
  set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 10}]
  set wire_option [expr {[info exists eco_max_wire_um] ? [list -max_wire_length $eco_max_wire_um] : {}}]
  foreach port $eco_free_ports { unset_case_analysis [get_ports $port] }
  repair_design -slew_margin $slew_margin -cap_margin 10 {*}$wire_option
  foreach port $eco_free_ports { set_case_analysis 0 [get_ports $port] }
}

# setup on the extracted wires, where a level asks for it, keeping the
# long-wire repeaters (flow/fpe_top.route_global.tcl)
if {[info exists eco_setup_margin]} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
}

# hold, with the margin that flat timing takes from the block; a level may
# add to it where its paths meet a block (eco_hold_setup)
if {[llength [info procs eco_hold_setup]]} { eco_hold_setup }
if {[info exists eco_hold_margin]} {
  repair_timing -hold -hold_margin $eco_hold_margin
  if {[llength [info procs eco_hold_after]]} { eco_hold_after $moved_before }
}

# Only new and resized cells move: the rest are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $drivers || ![dict exists $moved_before [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The first top ECO left one resized cell over a tap at a row's end with its
# neighbours locked (DPL-0033). Such a cell is legalized again with every
# cell free; the cells that move then have their nets routed again below.
if {[catch {check_placement -verbose} message]} {
  puts "ECO placement: $message; legalizing again with every cell free"
  detailed_placement
  check_placement -verbose
}

# Wires of every net whose pins moved or changed. The router found no access
# point on an untouched neighbour's pin once (DRT-1231), so the nets of the
# cells beside each change are routed again too.
# A cell that only took another threshold flavour keeps its footprint and
# pins, and its wires stay.
proc flavour_only {was now} {
  expr {[regsub {_(L|R|SL)$} $was {}] eq [regsub {_(L|R|SL)$} $now {}]}
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $moved_before $name]} {
    lassign [dict get $moved_before $name] place master
    if {$place eq [$inst getLocation] && ($master eq [[$inst getMaster] getName] || [flavour_only $master [[$inst getMaster] getName]])} continue
  }
  lappend changed $inst
}
set reach [expr {int($eco_neighbour_um * [$block getDbUnitsPerMicron])}]
set boxes [lmap inst $changed {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}]
set reroute $changed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach near $boxes {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      lappend reroute $inst
      break
    }
  }
}
set touched {}
foreach inst $reroute {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net $eco_nets_touched {
  if {![catch {$net getName} name]} { dict set touched $name $net }
}
puts "cells changed: [llength $changed], cells beside them: [expr {[llength $reroute] - [llength $changed]}]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets rerouted: [dict size $touched]"
global_route -end_incremental

set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set_thread_count $route_threads
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. The nets of the pins that it names, read from
# this stage's log, lose their wires too and the route runs again. If it
# stops so a second time, or the log names no new pin, every signal net
# loses its wires and is routed again on the kept guides, which gives every
# pin its access points afresh; a stop after that ends the stage. (The I/O
# ECO's trial on run top_route_6's database stopped on a new untouched pin
# in each of its first two rounds, of about 20 minutes each.)
proc unreachable_pins {} {
  set log $::out/$::eco_to.log
  if {![file exists $log]} { return {} }
  set handle [open $log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  set names {}
  foreach {- name} $pins { if {$name ni $names} { lappend names $name } }
  return $names
}
# Guards that a level names (eco_route_guards: layer and box in um) stand as
# obstructions while the router works, and go again after it, so that the
# wires keep a margin from what they guard.
set guards {}
if {[llength [info procs eco_route_guards]]} {
  set units [$block getDbUnitsPerMicron]
  foreach guard [eco_route_guards] {
    lassign $guard layer x0 y0 x1 y1
    lappend guards [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
    puts "ECO route guard: $layer $x0 $y0 $x1 $y1"
  }
}
# A level may take the non-default rules off every net while the router
# works and put them back after it (eco_rules_off), as the I/O ECO and the
# shard's clear ECO do: with the rules on, the router lays each rule net's
# last stretch to a pin at the technology's spacing and then reads those
# pieces as under the rule (review finding L20). Such a level also goes
# without the fallback below that routes every signal net again.
set rules_off [expr {[info exists eco_rules_off] && $eco_rules_off}]
set ndr_nets {}
if {$rules_off} {
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend ndr_nets $net $rule
    $net setNonDefaultRule NULL
  }
  puts "ECO route: non-default rules taken off for the route: [expr {[llength $ndr_nets] / 2}] nets"
}
set attempt 0
set done_pins {}
while {[catch {detailed_route -output_drc $out/$eco_to.drc.rpt -verbose 1} message]} {
  incr attempt
  if {![string match *DRT-1231* $message] || $attempt > 2 || ($rules_off && $attempt > 1)} { error "ECO route: $message" }
  set pins [lmap name [unreachable_pins] { expr {$name in $done_pins ? [continue] : $name} }]
  set nets {}
  if {[llength $pins] && $attempt == 1} {
    foreach name $pins {
      lappend done_pins $name
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} { error "ECO route: no pin $name" }
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    puts "ECO route, attempt $attempt: DRT-1231 on [join $pins {, }]; their nets are routed again"
  } else {
    foreach net [$block getNets] {
      if {![$net isSpecial]} { lappend nets $net }
    }
    puts "ECO route, attempt $attempt: DRT-1231 on [expr {[llength $pins] ? [join $pins {, }] : {no pin that the log names anew}}]; every signal net is routed again"
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
foreach guard $guards { odb::dbObstruction_destroy $guard }
foreach {net rule} $ndr_nets {
  $net setNonDefaultRule $rule
}
check_antennas -report_file $out/$eco_to.antenna.txt
save $eco_to
