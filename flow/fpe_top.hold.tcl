# Hold margin where the top meets a shard, for the flow's repairs only.
#
# Paths into and out of a shard are timed through its timing view, and
# flat timing of release 1.1 read hold at FF up to 3.9 ps worse than the view
# and its extraction a few ps apart again: release 1.1's post-route stage
# repaired every endpoint with 12 ps of margin, and flat timing kept +4.2 ps.
# A path between two of the top's own registers meets neither, yet took the
# same 12 ps: most of release 1.1's 3,227 scan-chain hold buffers sit on
# links between neighbouring flops on one clock leaf (runs/top_account_1).
#
# shard_hold_uncertainty raises the hold uncertainty, in the flow's session
# alone, at the clock pins that capture paths that meet a shard: the shards'
# own clock pins (paths into a shard), and the clock pins of the top's
# registers that a shard output reaches through logic (paths out of one).
# The repairs then keep their general margin everywhere and the extra one
# where a shard is on the path. Sign-off's constraints are not touched.

proc shard_facing_register_clocks {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set queue {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend queue $net }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} { dict set found "[$inst getName]/CLK" 1 }
        continue
      }
      foreach other [$inst getITerms] {
        if {![$other isOutputSignal]} continue
        set next [$other getNet]
        if {$next ne "NULL"} { lappend queue $next }
      }
    }
  }
  dict keys $found
}

proc shard_hold_uncertainty {extra} {
  # the constraints' own hold uncertainty, read from the SDC that the
  # session has read
  set handle [open flow/constraints/$::design.func.sdc]
  set text [read $handle]
  close $handle
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $text -> base]} {
    error "shard_hold_uncertainty: no hold uncertainty for all clocks in flow/constraints/$::design.func.sdc"
  }
  set pins [get_pins -of_objects [get_cells -filter "ref_name == fpe_shard" *] -filter "name == core_clk"]
  set registers [shard_facing_register_clocks]
  foreach name $registers { lappend pins [get_pins $name] }
  set_clock_uncertainty -hold [expr {$base + $extra}] $pins
  puts [format "hold uncertainty %.0f ps (%.0f ps over the constraints' %.0f) at %d shard clock pins and %d top register clock pins behind shard outputs" \
    [expr {$base + $extra}] $extra $base 8 [llength $registers]]
}

# The repair puts in the cell with the most delay for its area (HB4xp67,
# 37.8 ps at FF) wherever a path is short, also where a few ps are missing.
# Each cell that it added (not in present, a dict of the names before it)
# is then tried, smallest first, as HB1xp67, BUFx2, HB2xp67 and HB3xp67 of
# the same row and place (each is narrower than HB4xp67 or as wide, so the
# placement stays legal), and keeps the smallest with which every path
# through it still has the margin (ps).
proc through_hold {inst} {
  set slack [get_property [get_pins [$inst getName]/Y] slack_min]
  expr {$slack eq "" ? 1e9 : $slack}
}
proc trim_hold_cells {present margin} {
  set trims {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
  set trimmed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $present [$inst getName]]} continue
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set master [$inst getMaster]
    set width [$master getWidth]
    foreach name $trims {
      set smaller [[ord::get_db] findMaster $name]
      if {$smaller eq "NULL" || [$smaller getWidth] > $width || $smaller eq $master} continue
      $inst swapMaster $smaller
      if {[through_hold $inst] >= $margin} {
        incr trimmed
        break
      }
      $inst swapMaster $master
    }
  }
  puts "hold cells trimmed to a smaller cell: $trimmed"
}
