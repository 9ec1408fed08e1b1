source flow/common.tcl
# the base ECO's margins and its route guard at the keep-out
source flow/fpe_top.eco.tcl
load_checkpoint $out/6_base.odb {ss ff}
set ::clock_tree_built 1
remove_fillers

# The estimator serves single nets only after one whole estimate, which the
# extracted wires then replace. They are read ahead of the SDC, so that each
# port's reference register is chosen on them, as sign-off chooses it, and
# again after it for the loads that it sets.
estimate_parasitics_setup
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_base.spef
}
read_constraints flow/constraints/$design.func.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_base.spef
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# worst port slacks by group
proc report_port_paths {stage} {
  set groups {
    "lane inputs" -from {ing*_valid ing*_desc[*]}
    "lane outputs" -to {ing*_ready vrd*_valid vrd*_verdict[*]}
    "telemetry inputs" -from {tlm_ready}
    "telemetry outputs" -to {tlm_valid tlm_data[*]}
  }
  set lines [list [format "%-18s %9s %9s %9s %9s" "$stage (ps)" "setup SS" "setup FF" "hold SS" "hold FF"]]
  foreach {name side patterns} $groups {
    set slacks {}
    foreach {delay scene} {max ss max ff min ss min ff} {
      set path [lindex [find_timing_paths $side [get_ports $patterns] -path_delay $delay -scenes $scene] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    lappend lines [format "%-18s %9s %9s %9s %9s" $name {*}$slacks]
  }
  set handle [open $::out/$stage.ports.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

report_port_paths 5_eco_io_base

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

global_route -start_incremental

# telemetry port buffers
set buffers {}
foreach name $telemetry_pins {
  set bterm [$block findBTerm $name]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} { error "$name: [llength $iterms] cells on the port's net, expected its port buffer alone" }
  dict set buffers $name [[lindex $iterms 0] getInst]
}

# pin band on the east edge, on the tracks
set layer [[ord::get_db_tech] findLayer $telemetry_pin_layer]
set tracks [$block findTrackGrid $layer]
lassign [$tracks getGridPatternY 0] track_origin - track_pitch
set first [expr {round($telemetry_pin_south * $units)}]
set pitch [expr {round($telemetry_pin_pitch * $units)}]
if {($first - $track_origin) % $track_pitch || $pitch % $track_pitch} {
  error "telemetry pins at $telemetry_pin_south um, $telemetry_pin_pitch um apart, are off the $telemetry_pin_layer tracks"
}

# the new pins take the shape of the verdict pins
set verdict_north 0
foreach bterm [$block getBTerms] {
  if {![string match vrd* [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box yMax] > $verdict_north} {
    set verdict_north [$box yMax]
    set pin_size [list [$box dx] [$box dy]]
  }
}
if {$first < $verdict_north + $telemetry_verdict_gap * $units} {
  error "telemetry pins would start at [expr {double($first) / $units}] um, within $telemetry_verdict_gap um of the verdicts"
}

# Each pin moves, and its port buffer moves beside it to the core's east
# edge, as the lane and verdict ports have theirs.
set die [$block getDieArea]
set core [$block getCoreArea]
lassign $pin_size pin_dx pin_dy
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {$first + $pitch * ([llength $telemetry_pins] - 1) > [$die yMax] - $pin_dy} { error "telemetry pins would run past the north edge" }
set y $first
foreach name $telemetry_pins {
  place_pin -pin_name $name -layer $telemetry_pin_layer -placed_status \
    -location [list [expr {([$die xMax] - $pin_dx / 2.0) / $units}] [expr {double($y) / $units}]] \
    -pin_size [list [expr {double($pin_dx) / $units}] [expr {double($pin_dy) / $units}]]
  set buffer [dict get $buffers $name]
  set row [expr {[$core yMin] + $row_height * (($y - [$core yMin]) / $row_height)}]
  $buffer setLocation [expr {[$core xMax] - [[$buffer getMaster] getWidth]}] $row
  $buffer setPlacementStatus PLACED
  incr y $pitch
}
puts [format "telemetry pins: %d on %s, %.3f to %.3f um, %.3f um apart" [llength $telemetry_pins] \
  $telemetry_pin_layer [expr {double($first) / $units}] [expr {double($y - $pitch) / $units}] $telemetry_pin_pitch]

# The moved nets keep the base's extracted wires until they are estimated
# again here; the repairer estimates the nets that it changes itself.
set moved_nets {}
dict for {name buffer} $buffers {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set moved_nets [$net getName] $net }
  }
}
dict for {name net} $moved_nets {
  est::estimate_parasitic_net [sta::find_net $name]
}
sta::delays_invalid
report_port_paths 5_eco_io_moved

# Repairs on the lane and telemetry port paths. Every cell and net off those
# paths is held (dont-touch) while the repairer works, so that the rest of the
# base, signed off with its own margins, stays as it is.
proc port_paths {patterns} {
  set block [ord::get_db_block]
  set path_insts {}
  set path_nets {}
  foreach bterm [$block getBTerms] {
    set repaired 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set repaired 1 }
    }
    if {!$repaired} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $path_nets $net]} continue
      dict set path_nets $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne [expr {$forward ? "INPUT" : "OUTPUT"}]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        dict set path_insts $inst 1
        if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
          if {[$other getIoType] ne [expr {$forward ? "OUTPUT" : "INPUT"}]} continue
          set next [$other getNet]
          if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} { lappend queue $next }
        }
      }
    }
  }
  list $path_insts $path_nets
}
lassign [port_paths $eco_port_patterns] path_insts path_nets
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $path_insts $inst] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[dict exists $path_nets $net] || [$net isSpecial] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "port paths: [dict size $path_insts] cells and [dict size $path_nets] nets open to repair, [llength $held] objects held"

# repairs
est::set_parasitics_src placement
repair_design -slew_margin $eco_slew_margin -cap_margin 10 -max_wire_length $eco_max_wire_um
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100

# Hold only on the paths of eco_io_hold_port_patterns: the lane paths are
# held for it as well (see flow/fpe_top_eco.settings.tcl).
lassign [port_paths $eco_io_hold_port_patterns] hold_insts hold_nets
lassign [port_paths $eco_port_patterns] open_insts open_nets
set held_for_hold {}
dict for {inst -} $open_insts {
  if {[dict exists $hold_insts $inst] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_for_hold $inst
}
dict for {net -} $open_nets {
  if {[dict exists $hold_nets $net] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_for_hold $net
}
puts "hold repair: [llength $held_for_hold] lane path objects held"
repair_timing -hold -setup_margin 0 -hold_margin $eco_io_hold_margin
foreach object $held_for_hold {
  $object setDoNotTouch 0
}
foreach object $held {
  $object setDoNotTouch 0
}

# A Verilog module may not hold a net and an instance of one name (see
# flow/fpe_top.names.tcl), so a repair that made one stops the ECO here.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { error "net [$net getName] shares an instance's name" }
}

# Only new, resized and moved cells are legalized: the rest stay LOCKED.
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

# Nets of every changed cell, nets whose connections changed and the
# telemetry ports' nets lose their wires. As in the base's ECO (flow/eco.tcl),
# the signal nets of untouched cells within eco_neighbour_um of a change are
# routed again too, because the router once found no access point on such a
# neighbour's pin (DRT-1231). A neighbour's clock net keeps its wires: the
# tree is frozen, and in release run 5 the FIFO entries' clock leaves beside
# the one repair buffer, torn up by this rule and laid again without their
# non-default rule among the FIFO's dense pins, held 72 markers (shorts and
# end-of-line spacing on M2 to M4) through every round of the route.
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
set touched $moved_nets
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} continue
  dict set touched $name $net
}
foreach inst $reroute {
  set neighbour [expr {$inst ni $changed}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {$neighbour && [$net getSigType] eq "CLOCK"} continue
    dict set touched [$net getName] $net
  }
}

# signal nets of the cells within reach of a box (a list of x0 y0 x1 y1 in
# database units), clock nets aside
proc region_nets {boxes reach} {
  set nets {}
  if {![llength $boxes]} { return $nets }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach near $boxes {
      lassign $near x0 y0 x1 y1
      if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
          dict set nets [$net getName] $net
        }
        break
      }
    }
  }
  return $nets
}

# The FIFO's read multiplexer, from which the telemetry data nets leave,
# packs its drivers in about 16 by 9 um. Routed with the cells round them
# holding their wires, the ECO's route kept 65 to 72 markers there, and 198
# with the signal nets within 10 um of the changed cells' connections torn
# up too (release run 5), so every signal net but the clock nets loses its
# wires and is routed again on its guides, as the base's own route laid
# them all at once.
set region {}
if {$eco_io_route_all_signals} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    dict set region [$net getName] $net
  }
}
set touched [dict merge $touched $region]

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "cells changed: [llength $changed], cells beside them: [expr {[llength $reroute] - [llength $changed]}], signal nets routed again in full: [dict size $region], nets rerouted: [dict size $touched]"
global_route -end_incremental

# each telemetry net's global route reaches its new pin
foreach name $telemetry_pins {
  set bterm [$block findBTerm $name]
  set pin [$bterm getBBox]
  set reached 0
  foreach guide [[$bterm getNet] getGuides] {
    set box [$guide getBox]
    if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
      set reached 1
      break
    }
  }
  if {!$reached} { error "the global route of $name does not reach its new pin" }
}
report_port_paths 5_eco_io_global
report_stage $out/5_eco_io_global

# ECO_STOP_BEFORE_ROUTE=1 ends a test here, with the globally routed
# database, and writes no final views.
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  save 5_eco_io_global
  exit
}

# detailed route, with the base ECO's guard round the monitor keep-out
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set_thread_count $route_threads
set guards {}
foreach guard [eco_route_guards] {
  lassign $guard layer x0 y0 x1 y1
  lappend guards [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
}

# On a pin without an access point (DRT-1231) the nets of the pins that the
# router names in this stage's log lose their wires, and the route runs
# again. If it stops so a second time, or the log names no new pin, every
# signal net but the clock nets loses its wires and is routed again on the
# kept guides; a stop after that ends the stage. The trial on run
# top_route_6's database
# stopped on a new untouched pin in each of its first two rounds
# (g_lane[2].u_lane.entry[235]'s SI, then a u_merge register's SE).
set log $out/5_route_eco_io.log
if {![file exists $log]} { error "ECO route: no stage log $log to read the router's messages from" }

# Non-default rules. The router, run on the base's final database with
# nothing changed and allowed two rounds, finds 410 markers and clears none
# (run eco_io_3, no_change): metal spacing on M1 and M2 between a supply rail or a cell
# and a net under the clock tree's non-default rules (twice the spacing), at
# the wires that the base's own route laid to the clock buffers' pins. The
# technology LEF's rules, which sign-off's routing check applies afresh,
# hold there: the base passes it with no marker. Release run 1's ECO route
# tore such wires up and could not lay them again (524 markers in its first
# round, two stops on pins without an access point, 820 at its end). The
# rules are therefore taken off every net while the router works and put
# back after it: the clock nets keep their wires, and the wires laid anew
# keep the technology's spacing.
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  lappend ndr_nets $net $rule
  $net setNonDefaultRule NULL
}
puts "non-default rules taken off for the route: [expr {[llength $ndr_nets] / 2}] nets"

set attempt 0
set done_pins {}
while {[catch {detailed_route -output_drc $out/5_route_eco_io.drc.rpt -verbose 1} message]} {
  incr attempt
  if {![string match *DRT-1231* $message] || $attempt > 2} { error "ECO route: $message" }
  set handle [open $log]
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  set nets {}
  set named {}
  foreach {- name} $found {
    if {$name in $done_pins} continue
    lappend done_pins $name
    lappend named $name
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { error "ECO route: no pin $name" }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
  }
  if {![llength $nets] || $attempt > 1} {
    # The clock tree is frozen: its nets keep their wires.
    set nets [lmap net [$block getNets] { expr {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $ndr_nets $net] ? [continue] : $net} }]
    puts "ECO route, attempt $attempt: DRT-1231 on [expr {[llength $named] ? [join $named {, }] : {no pin that the log names anew}}]; every signal net but the clock nets is routed again"
  } else {
    puts "ECO route, attempt $attempt: DRT-1231 on [join $named {, }]; their nets are routed again"
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# markers of the router's report, as boxes in database units
proc route_markers {report} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  if {![file exists $report]} { error "ECO route: no marker report $report" }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all {violation type:} $text]
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  }
  if {[llength $boxes] != $count} { error "ECO route: $count markers in $report, but [llength $boxes] boxes read" }
  return $boxes
}

# While markers remain, the signal nets round them lose their wires and the
# router runs again, for at most eco_io_marker_rounds rounds.
set round 0
while {[llength [set markers [route_markers $out/5_route_eco_io.drc.rpt]]]} {
  if {$round >= $eco_io_marker_rounds} {
    puts "ECO route: [llength $markers] markers after $round rounds round the markers"
    break
  }
  incr round
  set nets [region_nets $markers [expr {round($eco_io_region_um * $units)}]]
  puts "ECO route, round $round round the markers: [llength $markers] markers, [dict size $nets] nets routed again"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $out/5_route_eco_io.drc.rpt -verbose 1
}
puts "ECO route: [llength $markers] markers"

foreach guard $guards { odb::dbObstruction_destroy $guard }
foreach {net rule} $ndr_nets {
  $net setNonDefaultRule $rule
}
check_antennas -report_file $out/5_route_eco_io.antenna.txt
save 5_route_eco_io
