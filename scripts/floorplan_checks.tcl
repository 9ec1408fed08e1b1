# macro legality and orientation, used by the flow and by the floorplan check

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc box_inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  expr {$ix0 >= $ox0 - 1e-6 && $iy0 >= $oy0 - 1e-6 && $ix1 <= $ox1 + 1e-6 && $iy1 <= $oy1 + 1e-6}
}

proc macros_of {block} {
  lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}

# the side of the placed macro that holds its signal pins
proc pin_side {inst} {
  set bbox [box_um [$inst getBBox]]
  lassign $bbox x0 y0 x1 y1
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set distances [list west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] \
      south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    set nearest west
    foreach {side distance} $distances {
      if {$distance < [dict get $distances $nearest]} { set nearest $side }
    }
    dict incr sides $nearest
  }
  set best west
  foreach {side count} $sides {
    if {$count > [dict get $sides $best]} { set best $side }
  }
  return $best
}

# A strip of the given depth in front of the pin side must be free core:
# inside the core and clear of every other macro.
proc pins_face_logic {block inst depth} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  switch [pin_side $inst] {
    west { set probe [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    east { set probe [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    south { set probe [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    north { set probe [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
  }
  if {![box_inside $probe [box_um [$block getCoreArea]]]} { return 0 }
  foreach other [macros_of $block] {
    if {$other eq $inst} continue
    if {[boxes_overlap $probe [box_um [$other getBBox]]]} { return 0 }
  }
  return 1
}

# returns a list of faults; empty when every macro is legal and faces the logic
proc macro_faults {block {depth 5.0}} {
  set faults {}
  set core [box_um [$block getCoreArea]]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [macros_of $block]
  foreach inst $macros {
    set name [$inst getName]
    set bbox [box_um [$inst getBBox]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {![box_inside $bbox $core]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {![pins_face_logic $block $inst $depth]} {
      lappend faults "$name ([$inst getOrient]) has its pins ([pin_side $inst]) facing no logic"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [lindex $macros $i]
      set b [lindex $macros $j]
      if {[boxes_overlap [box_um [$a getBBox]] [box_um [$b getBBox]]]} {
        lappend faults "[$a getName] overlaps [$b getName]"
      }
    }
  }
  return $faults
}

proc check_macros {block {depth 5.0}} {
  set faults [macro_faults $block $depth]
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro faults"
  }
  puts "macros: [llength [macros_of $block]] placed legally, pins facing the logic"
}

# The rest runs only as a check of its own, on the database in CHECK_ODB.
if {![info exists ::env(CHECK_ODB)]} return

source flow/common.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

# targets of each level
set targets [dict create \
  fpe_shard {
    utilization 0.52 max_layer M6 supply_layer M6 chains 4
    pins {* south}
  } \
  fpe_top {
    utilization 0.52 max_layer M7 supply_layer M9 chains 40 keep_out {30.0 30.0}
    pins {tlm_* north host_* north vrd* east * west}
  }]
set target [dict get $targets $design]

# utilization
set measured [utilization]
puts [format "utilization %.4f" $measured]
if {abs($measured - [dict get $target utilization]) > 0.01} {
  fault [format "utilization %.4f is off %.2f" $measured [dict get $target utilization]]
}
if {$utilization != [dict get $target utilization]} {
  fault "the flow sizes the core to $utilization"
}

# routing layers against the level's limits
set limits [open signoff/$design.limits.toml]
set text [read $limits]
close $limits
regexp {\ntop_layer = "(M[0-9])"} $text -> limit_layer
regexp {\ntop_supply_layer = "(M[0-9])"} $text -> limit_supply_layer
if {$limit_layer ne [dict get $target max_layer] || $max_routing_layer ne $limit_layer} {
  fault "signal layers end on $max_routing_layer, the limit is $limit_layer"
}
if {$supply_pin_layer ne [dict get $target supply_layer] || $supply_pin_layer ne $limit_supply_layer} {
  fault "supply pins on $supply_pin_layer, the limit is $limit_supply_layer"
}
set top_level [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fault "net [$net getName] is routed above $limit_layer"
      break
    }
  }
}
puts "routing: signals up to $max_routing_layer, supply pins on $supply_pin_layer"

# pin sides
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern wanted} [dict get $target pins] {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  set placed ""
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set distances [list west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
        south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
      foreach {edge distance} $distances {
        if {$distance < 0.001} { set placed $edge }
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "pin $name is on [[$box getTechLayer] getName]"
      }
    }
  }
  if {$placed ne $side} { lappend misplaced "$name on $placed, wanted $side" }
}
if {[llength $misplaced]} {
  fault "[llength $misplaced] pins are off their edge: [join [lrange $misplaced 0 4] {, }]"
}
puts "pins: [llength [$block getBTerms]] on their edges"

# macros: legal, fixed, pins facing the logic
foreach text [macro_faults $block] {
  fault $text
}

# The shard's side columns face inward and the centre pair stand back to back
# at the north edge with their pins facing outward.
if {$design eq "fpe_shard"} {
  lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set middle [expr {($core_x0 + $core_x1) / 2}]
  foreach inst [macros_of $block] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set orient [$inst getOrient]
    set side [pin_side $inst]
    if {abs($x0 - $core_x0) < 0.1} {
      set wanted {MY east}
    } elseif {abs($x1 - $core_x1) < 0.1} {
      set wanted {R0 west}
    } elseif {abs($x1 - $middle) < 0.2} {
      set wanted {R0 west}
    } elseif {abs($x0 - $middle) < 0.2} {
      set wanted {MY east}
    } else {
      fault "[$inst getName] is in no column"
      continue
    }
    if {[list $orient $side] ne $wanted} {
      fault "[$inst getName] is $orient with pins $side, wanted [join $wanted { with pins }]"
    }
  }
  puts "macros: [llength [macros_of $block]] in their columns"
}

# keep-out: a placement blockage of its size, with no cell on it
if {[dict exists $target keep_out]} {
  lassign [dict get $target keep_out] width height
  set found 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    if {abs($x1 - $x0 - $width) > 0.5 || abs($y1 - $y0 - $height) > 0.5} continue
    set found 1
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
      if {[boxes_overlap [box_um [$inst getBBox]] [list $x0 $y0 $x1 $y1]]} {
        fault "[$inst getName] lies in the keep-out"
      }
    }
  }
  if {!$found} { fault "no keep-out of $width x $height um" }
}

# Scan chains, once stitched, run from each scan input to the output of the
# same number, through flops and the chains of hardened blocks.
proc chain_ports {block} {
  set numbers {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> number]} { lappend numbers $number }
  }
  lsort -integer $numbers
}

# Buffers from placement and repair can stand between two links of a chain or
# between a chain and its port, so buffer trees are searched for the next scan
# input or scan output.
proc next_in_chain {net {depth 0}} {
  set next {}
  set buffers {}
  foreach bterm [$net getBTerms] {
    if {$depth > 0 && [string match scan_out* [$bterm getName]]} { lappend next [list port $net] }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI"} {
      lappend next [list flop [[$inst findITerm QN] getNet]]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> number]} {
      lappend next [list block [[$inst findITerm "scan_out\[$number\]"] getNet]]
    } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [[$inst findITerm Y] getNet]
    }
  }
  if {$depth < 8} {
    foreach buffered $buffers {
      if {$buffered ne "NULL"} { lappend next {*}[next_in_chain $buffered [expr {$depth + 1}]] }
    }
  }
  return $next
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set numbers [chain_ports $block]
set stitched 0
foreach number $numbers {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  if {$net ne "NULL" && [llength [next_in_chain $net]]} { incr stitched }
}
if {!$stitched} {
  puts "chains: not stitched in this database"
} else {
  set chained 0
  foreach number $numbers {
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set end [[$block findBTerm "scan_out\[$number\]"] getNet]
    set length 0
    while {$net ne $end} {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        fault "chain $number breaks after $length flops"
        break
      }
      lassign [lindex $next 0] kind net
      if {$kind eq "flop"} { incr length }
      if {$net eq "NULL"} {
        fault "chain $number ends open after $length flops"
        break
      }
    }
    if {$length > $max_chain_flops} { fault "chain $number has $length flops" }
    puts "chain $number: $length flops"
    incr chained $length
  }
  if {[llength $numbers] != [dict get $target chains]} {
    fault "[llength $numbers] chains, wanted [dict get $target chains]"
  }
  if {$chained != $scan_flops} {
    fault "$chained of $scan_flops scan flops are in chains"
  }
}

if {[llength $faults]} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: clean"
