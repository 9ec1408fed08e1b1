# Hold repair of the top in a session with one corner loaded, as sign-off
# times each corner.
#
# The top's port budgets count from the register nearest the clock's mean
# arrival (the SDC's at_mean_arrival). With two corners loaded it takes the
# register nearest the mean at both, which in release 1.2's trial trees came
# 37 ps before the mean at FF: a session with SS and FF saw each lane input's
# hold at FF about 35 ps worse than sign-off, which picks the register
# nearest the mean of the one corner that it times, and repaired it
# (implementation plan, Release 1.2). Here the constraints are read with
# only HOLD_CORNER loaded.
#
# env: HOLD_FROM and HOLD_TO (database stems in OUT_DIR), HOLD_CORNER (ff or
# ss), HOLD_MARGIN (ps; the tree's margin if unset), HOLD_SPEF (extracted wires; empty for the
# placement's estimate), HOLD_LOCK=1 to keep every present cell in place
# while the new ones are legalized (a routed database), HOLD_BEFORE (a file
# to which the cells as loaded are written, once, for the post-route ECO's
# count of changed cells)
source flow/strict_spef.tcl
source flow/common.tcl
source flow/extraction.tcl
source flow/fpe_top.backend.tcl
source flow/fpe_top.hold.tcl
set corner $::env(HOLD_CORNER)
# the margin: HOLD_MARGIN, or the tree's (flow/fpe_top.backend.tcl)
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $margin : $cts_hold_margin}]
load_checkpoint $out/$::env(HOLD_FROM).odb [list $corner]
set ::clock_tree_built 1
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne ""} {
  read_extracted $spef flow/constraints/$design.func.sdc [list $corner]
  # new and changed nets get the kit's wire values (RSZ-0089 without them)
  estimate_parasitics_setup
} else {
  read_constraints flow/constraints/$design.func.sdc
  estimate_parasitics_setup
  estimate_parasitics -placement
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
if {[info exists ::env(HOLD_BEFORE)] && $::env(HOLD_BEFORE) ne "" && ![file exists $::env(HOLD_BEFORE)]} {
  set handle [open $::env(HOLD_BEFORE) w]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $handle [join [list [$inst getName] $x $y [[$inst getMaster] getName]] \t]
  }
  close $handle
}
set before [llength [$block getInsts]]
set present {}
foreach inst [$block getInsts] { dict set present [$inst getName] 1 }
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]

shard_hold_uncertainty $shard_hold_extra
allow_hold_cells
repair_timing -hold -setup_margin 0 -hold_margin $margin
bar_hold_cells

trim_hold_cells $present $margin

set lock [expr {[info exists ::env(HOLD_LOCK)] && $::env(HOLD_LOCK)}]
set locked {}
if {$lock} {
  foreach inst [$block getInsts] {
    if {![dict exists $present [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
# the wires again, from the legalized places
if {$spef eq ""} { estimate_parasitics -placement }

puts [format "hold repair at %s: %d cells added, worst hold %.1f ps before, %.1f ps after (margin %s ps)" \
  [string toupper $corner] [expr {[llength [$block getInsts]] - $before}] $hold_before \
  [expr {[sta::worst_slack_cmd min] * 1e12}] $margin]
report_stage $out/$::env(HOLD_TO)
save $::env(HOLD_TO)
