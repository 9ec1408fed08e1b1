# usage: ECO_BASE_ODB=base ECO_ODB=eco [ECO_LIMIT_PCT=3] [ECO_FREE_PINS="tlm_*"] openroad -exit scripts/eco_cell_delta.tcl
source flow/platform.tcl
set limit_pct [expr {[info exists ::env(ECO_LIMIT_PCT)] ? double($::env(ECO_LIMIT_PCT)) : 3.0}]
set free_pins [expr {[info exists ::env(ECO_FREE_PINS)] ? $::env(ECO_FREE_PINS) : {tlm_*}}]

# Each instance as {kind master x y orientation}, fill left out. The kind is
# block for shards, SRAMs and taps, clock for the cells that drive a clock
# net, and cell for the rest. Clock and cell count as the top's cells, and
# blocks and clock cells are frozen.
proc read_layout {path} {
  global sram_masters
  if {![file exists $path]} {
    puts "FAIL missing file $path"
    puts "ECO CELLS FAIL"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set kind cell
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set kind clock }
    }
    if {[$master isBlock] || [$master getName] in $sram_masters || $type eq "CORE_WELLTAP"} {
      set kind block
    }
    dict set cells [$inst getName] [list $kind [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [lsort $boxes]
  }
  list $cells $pins
}

lassign [read_layout $::env(ECO_BASE_ODB)] base base_pins
lassign [read_layout $::env(ECO_ODB)] eco eco_pins

set top_cells 0
dict for {name cell} $base {
  if {[lindex $cell 0] ne "block"} { incr top_cells }
}
set limit [expr {int(floor($top_cells * $limit_pct / 100.0))}]

set added {}
set moved {}
set resized {}
set removed {}
set frozen {}
dict for {name cell} $eco {
  if {[dict exists $base $name]} continue
  if {[lindex $cell 0] eq "cell"} {
    lappend added $name
  } else {
    lappend frozen $name
  }
}
dict for {name was} $base {
  if {![dict exists $eco $name]} {
    if {[lindex $was 0] eq "cell"} {
      lappend removed $name
    } else {
      lappend frozen $name
    }
    continue
  }
  set now [dict get $eco $name]
  if {$now eq $was} continue
  if {[lindex $was 0] ne "cell" || [lindex $now 0] ne "cell"} {
    lappend frozen $name
  } elseif {[lrange $now 2 end] ne [lrange $was 2 end]} {
    lappend moved $name
  } else {
    lappend resized $name
  }
}

set pins_moved {}
set pins_frozen {}
dict for {name boxes} $base_pins {
  if {[dict exists $eco_pins $name] && [dict get $eco_pins $name] eq $boxes} continue
  set free 0
  foreach pattern $free_pins {
    if {[string match $pattern $name]} { set free 1 }
  }
  if {$free} {
    lappend pins_moved $name
  } else {
    lappend pins_frozen $name
  }
}
foreach name [dict keys $eco_pins] {
  if {![dict exists $base_pins $name]} { lappend pins_frozen $name }
}

set changed [expr {[llength $added] + [llength $moved] + [llength $resized]}]
puts [format "cells of the level in the base: %d, limit %d added, moved or resized (%.1f%%)" $top_cells $limit $limit_pct]
puts [format "added %d, moved %d, resized in place %d, together %d (%.2f%%)" [llength $added] [llength $moved] \
  [llength $resized] $changed [expr {$top_cells ? 100.0 * $changed / $top_cells : 0.0}]]
puts "removed [llength $removed]"
puts "hardened blocks, SRAMs, taps and clock-tree cells changed: [llength $frozen]"
puts "pins moved: [llength $pins_moved] free ($free_pins), [llength $pins_frozen] others"

set failed 0
if {$top_cells == 0} {
  puts "FAIL the base has no cells of its own"
  set failed 1
}
if {$changed > $limit} {
  puts "FAIL over the limit: $changed cells added, moved or resized, at most $limit"
  set failed 1
}
if {[llength $frozen]} {
  puts "FAIL frozen cells changed: [lrange $frozen 0 9]"
  set failed 1
}
if {[llength $pins_frozen]} {
  puts "FAIL frozen pins changed: [lrange $pins_frozen 0 9]"
  set failed 1
}
if {$failed} {
  puts "ECO CELLS FAIL"
  exit 1
}
puts "ECO CELLS PASS"
