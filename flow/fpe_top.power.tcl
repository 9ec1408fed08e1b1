# Power recovery on the closed, routed top: cells on paths with setup slack
# to spare take a slower threshold flavour of the same footprint (toward
# RVT), which needs no new placement or routing, only a new GDS. The clock
# network, the clock leaves and signal drivers that the earlier stages made
# SLVT for slew, and the shards are left alone. Each swap is listed with its
# cell in 5_route_power.swaps.txt; a swap whose cell then drives a pin over
# its slew limit at SS is undone, and the stage fails if setup or hold ends
# below its margins.
# Downsizing, which changes footprints and so placement and wires, is not
# done here.
source flow/strict_spef.tcl
source flow/common.tcl
source flow/extraction.tcl
set from $::env(POWER_FROM)
load_checkpoint $out/$from.odb {ss ff}
set ::clock_tree_built 1
extract_wires $out/5_route_power.in.spef
read_extracted $out/5_route_power.in.spef flow/constraints/$design.func.sdc {ss ff}
set_dont_use $dont_use_cells

# margins kept at SS (setup) and FF (hold), in ps
set power_setup_margin 25
set power_hold_margin 0

set block [ord::get_db_block]
proc listed {file} {
  if {![file exists $file]} { return {} }
  set handle [open $file]
  set names [string trim [read $handle]]
  close $handle
  return $names
}
set kept [concat [listed $out/5_route_slew.drivers.txt] [listed $out/5_route_vt.leaves.txt]]
set held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set clock [string match ICG* [$master getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock || [$inst getName] in $kept} {
    set_dont_touch [get_cells [$inst getName]]
    incr held
  }
}
puts "cells held as they are: $held"

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]

# The resizer's swaps call the global router, which a session on a routed
# database has not started: without it, recover_power stopped on a
# segmentation fault in its first swap. Swaps of one footprint change no
# connection, so the incremental route has nothing to route.
global_route -start_incremental
repair_timing -recover_power 100 -match_cell_footprint -setup_margin $power_setup_margin
global_route -end_incremental

# undo swaps whose cells now drive an input pin over the kit's slew limit
# (0.32 ns on standard-cell inputs) at SS
set limit_ps 320.0
set undone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] eq [[$inst getMaster] getName]} continue
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  if {$worst > $limit_ps} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $before $name]]
    incr undone
  }
}
puts "swaps undone for slew: $undone"

set handle [open $out/5_route_power.swaps.txt w]
set swaps 0
set flavours {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set now [[$inst getMaster] getName]
  if {$now eq [dict get $before $name]} continue
  puts $handle "$name [dict get $before $name] $now"
  incr swaps
  dict incr flavours "[regsub {^.*_} [dict get $before $name] {}] to [regsub {^.*_} $now {}]"
}
close $handle
set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "power recovery: %d swaps (%s); setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  $swaps [join [lmap {key value} $flavours {format "%s %d" $key $value}] ", "] $setup_before $setup_after $hold_before $hold_after]
if {$setup_after < min($setup_before, $power_setup_margin) - 0.05 || $hold_after < min($hold_before, $power_hold_margin) - 0.05} {
  error "power recovery: setup or hold fell below its margin"
}
report_stage $out/5_route_power
save 5_route_power
