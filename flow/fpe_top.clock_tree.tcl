source flow/common.tcl
source flow/fpe_top.backend.tcl
load_checkpoint $out/3_place_detail.odb {ss ff}
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The tree builder turns the shards' insertion delay into wire (a 9 ns tree
# once), and with -no_insertion_delay it balanced their pins with the top's
# registers, so that their own registers ran 0.27 ns late. Their pins are
# taken off for the tree and hung on it afterwards, ahead of the registers
# by the latency of their timing view (review finding L2).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shard_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm core_clk]
  lappend shard_pins $iterm
  $iterm disconnect
}

# register tree
# At the default unbalance ratio of 0.6 each branch may take at most 60% of
# its region's sinks. The lanes' registers crowd the west edge, and the
# overflow went to branches 440 um away: lane 3's inputs were clocked 130 ps
# after the mean through four long-wire buffers.
repair_clock_inverters
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
# The tree builder's dummy loads (clkload*) balance its leaves: in release
# 1.2's first trial tree 557 of them, large clock inverters, took 91.9 um2
# and switch with the clock. cts_dummy_loads (flow/fpe_top.backend.tcl) says
# whether it may add them.
set dummy_option [expr {$cts_dummy_loads ? {} : {-dont_use_dummy_load}}]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -clustering_unbalance_ratio 0.9 -root_buf $clock_buffer -buf_list [list $clock_buffer] {*}$dummy_option

# clock gates one level up
# A gated register sits three stages below its clock gate's leaf buffer,
# and the tree builder does not balance that: the ungated registers, the
# port registers among them, came 80 ps before the mean. Taking the gates
# off their leaf buffers halves that.
set emptied {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set leaf [[[$clock getNet] getFirstOutput] getInst]
  if {![string match clkbuf_leaf_* [$leaf getName]]} continue
  $clock disconnect
  $clock connect [[$leaf findITerm A] getNet]
  dict set emptied $leaf 1
}
foreach leaf [dict keys $emptied] {
  set net [[$leaf findITerm Y] getNet]
  if {[llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
}

# long leaves
# The host clock has too few sinks for the tree builder to cluster them, so
# its last level, or the long-wire buffer after it, drove registers up to
# 130 um away (247 ps of slew at TT).
# Each leaf's loads are split until they lie within the reach of its
# centre, and each further part gets a copy of the leaf buffer.
proc split_sinks {points reach} {
  set count [llength $points]
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double($count)}]
  set far 0
  foreach point $points {
    set far [expr {max($far, abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy))}]
  }
  if {$far <= $reach || $count < 2} {
    return [list [list $cx $cy $points]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $high ? 1 : 2}] $points]
  set half [expr {$count / 2}]
  concat [split_sinks [lrange $sorted 0 $half-1] $reach] [split_sinks [lrange $sorted $half end] $reach]
}

set leaf_reach [expr {25 * $dbu}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set points {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
    lappend points [list $iterm {*}[centre [[$iterm getInst] getBBox]]]
  }
  if {$registers == 0} continue
  set parts [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} \
    [split_sinks $points $leaf_reach]]
  set input [[$buffer findITerm A] getNet]
  set master [$buffer getMaster]
  set index 0
  foreach part $parts {
    lassign $part cx cy sinks
    set x [expr {round($cx - [$master getWidth] / 2.0)}]
    set y [expr {round($cy - [$master getHeight] / 2.0)}]
    if {$index == 0} {
      lassign [centre [$buffer getBBox]] bx by
      if {abs($bx - $cx) + abs($by - $cy) > $leaf_reach / 2} { $buffer setLocation $x $y }
    } else {
      set copy [odb::dbInst_create $block $master [$buffer getName]_part$index]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input
      set copy_net [odb::dbNet_create $block [$net getName]_part$index]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    incr index
  }
}

# registers on port paths
proc port_registers {skip {pattern *} {direction ""}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in $skip || [$bterm getNet] eq "NULL"} continue
    if {![string match $pattern [$bterm getName]]} continue
    if {$direction ne "" && [$bterm getIoType] ne $direction} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set seen {}
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne [expr {$forward ? "INPUT" : "OUTPUT"}]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(ICG|fake)} [$master getName]]} continue
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} { dict set found [$inst findITerm CLK] 1 }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getIoType] ne [expr {$forward ? "OUTPUT" : "INPUT"}]} continue
          set next [$other getNet]
          if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} { lappend queue $next }
        }
      }
    }
  }
  dict keys $found
}

# Each port register leaf's offset from its clock's mean arrival, at SS and
# at FF, averaged over its port registers: a dict from the leaf's net to
# {ss ff} in ps.
proc port_leaf_offsets {{pattern *} {direction ""}} {
  estimate_parasitics -placement
  array unset ::offset_of
  foreach clock {core_clk host_clk} {
    set mean_ss [mean_clock_arrival $clock ss]
    set mean_ff [mean_clock_arrival $clock ff]
    lassign [::clock_arrival::measure $clock] - pins -
    dict for {pin corners} $pins {
      set ::offset_of([[sta::sta_to_db_inst [$pin instance]] getName]) \
        [list [expr {[sta::time_sta_ui [dict get $corners ss]] - $mean_ss}] \
              [expr {[sta::time_sta_ui [dict get $corners ff]] - $mean_ff}]]
    }
  }
  set values {}
  foreach iterm [port_registers {core_clk host_clk scan_en test_mode core_rst_n host_rst_n} $pattern $direction] {
    set name [[$iterm getInst] getName]
    if {![info exists ::offset_of($name)]} continue
    dict lappend values [$iterm getNet] $::offset_of($name)
  }
  set offsets {}
  dict for {net pairs} $values {
    set count [llength $pairs]
    dict set offsets $net [list [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 0}]] / $count}] \
                                [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 1}]] / $count}]]
  }
  return $offsets
}

# Clock nets are estimated only once the clocks are propagated.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# late port register leaves
# In run top_route_6 lane 0's input registers hung on a leaf 107 um from the
# level-4 buffer that drove it, and that wire made them 48 ps late at SS and
# 66 ps at FF, where a wire shrinks less than a cell, against the 62.5 ps
# that sign-off allows (5% of the period); the padding below only mends
# early leaves. A port register leaf that comes late at either corner, more
# than 50 um from its driver, gets a clock buffer halfway along that wire.
set master [[ord::get_db] findMaster $clock_buffer]
set late_reach [expr {50 * $dbu}]
dict for {net pair} [port_leaf_offsets] {
  lassign $pair ss ff
  set leaf [[$net getFirstOutput] getInst]
  if {![string match clkbuf* [$leaf getName]]} continue
  set input [$leaf findITerm A]
  set upstream [$input getNet]
  set driver [[$upstream getFirstOutput] getInst]
  lassign [centre [$driver getBBox]] dx dy
  lassign [centre [$leaf getBBox]] lx ly
  set distance [expr {abs($dx - $lx) + abs($dy - $ly)}]
  puts [format "%s: port registers %.1f ps (SS) and %.1f ps (FF) from the mean, %.1f um from %s" \
    [$leaf getName] $ss $ff [expr {double($distance) / $dbu}] [$driver getName]]
  if {max($ss, $ff) <= 10 || $distance <= $late_reach} continue
  set repeater [odb::dbInst_create $block $master [$leaf getName]_repeater]
  $repeater setLocation [expr {round(($dx + $lx) / 2.0 - [$master getWidth] / 2.0)}] \
    [expr {round(($dy + $ly) / 2.0 - [$master getHeight] / 2.0)}]
  $repeater setPlacementStatus PLACED
  $input disconnect
  [$repeater findITerm A] connect $upstream
  set repeated [odb::dbNet_create $block [$leaf getName]_repeated]
  $repeated setSigType CLOCK
  [$repeater findITerm Y] connect $repeated
  $input connect $repeated
  puts "  a repeater halfway"
}

# input port register leaves
# A lane input's minimum input delay counts from the register nearest the
# mean arrival, so a register behind a lane input that is clocked after the
# mean needs that lateness, plus the hold uncertainty and the flop's hold
# time, as delay on its data path. In release 1.1 those registers came 31 ps
# after the mean at FF on average (lane 2's on a leaf at the end of a 100 um
# wire), and 4,821 hold buffers, 8.8 a register, made it up (runs/
# top_account_1). Their setup has more than 480 ps to spare at the ECO's
# 600 ps budget, and sign-off allows them 62.5 ps from the mean. So each leaf
# that clocks registers behind lane inputs and none on an output's path is
# planned for $input_leaf_target_ff ps from the mean at FF, where hold binds,
# within the window, and no earlier than $input_leaf_floor_ss ps at SS: a
# later leaf takes its clock from a buffer of its own, halfway along the
# wire from a buffer further up its own branch of the tree, one level up for
# each round that finds it late and one down for each that finds it early or
# past the floor; the best of five rounds is kept. Moving such leaves up the
# tree without a buffer left them 10 to 16 ps late at FF; branches of their
# own from the trunk, as the shards have, loaded the root and moved every
# register; and a target of -30 ps at SS put leaves up to 60 ps early there
# while others stayed 23 ps late at FF, where wires count for more (trial
# runs of release 1.2, implementation plan).
set other_leaves [dict keys [port_leaf_offsets * OUTPUT]]
set leaf_plan {}
dict for {net pair} [port_leaf_offsets {ing*} INPUT] {
  if {$net in $other_leaves} continue
  lassign $pair ss ff
  if {$ff <= $input_leaf_target_ff + $input_leaf_window} continue
  set leaf [[$net getFirstOutput] getInst]
  if {![string match clkbuf* [$leaf getName]]} continue
  # the nets up the leaf's branch: its own input's, then each buffer's
  # input above it, as far as the root
  set ancestors [list [[$leaf findITerm A] getNet]]
  while {[llength $ancestors] < 5} {
    set driver [[lindex $ancestors end] getFirstOutput]
    if {$driver eq "NULL"} break
    set above [[$driver getInst] findITerm A]
    if {$above eq "NULL" || [$above getNet] eq "NULL"} break
    lappend ancestors [$above getNet]
  }
  dict set leaf_plan $net [list $leaf $ancestors 0 {}]
  puts [format "%s: lane input registers %.1f ps (SS) and %.1f ps (FF) from the mean, %d levels above it" \
    [$leaf getName] $ss $ff [expr {[llength $ancestors] - 1}]]
}

proc hang_leaf {leaf ancestors level} {
  global block clock_buffer
  foreach inst [$block getInsts] {
    if {[string match [$leaf getName]_tap [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  set old [$block findNet [$leaf getName]_tapped]
  set input [$leaf findITerm A]
  $input disconnect
  if {$old ne "NULL"} { odb::dbNet_destroy $old }
  if {$level == 0} {
    $input connect [lindex $ancestors 0]
    return
  }
  set net [lindex $ancestors $level]
  set master [[ord::get_db] findMaster $clock_buffer]
  lassign [centre [[[$net getFirstOutput] getInst] getBBox]] x0 y0
  lassign [centre [$leaf getBBox]] x1 y1
  set buffer [odb::dbInst_create $block $master [$leaf getName]_tap]
  $buffer setLocation [expr {round(($x0 + $x1) / 2.0 - [$master getWidth] / 2.0)}] \
    [expr {round(($y0 + $y1) / 2.0 - [$master getHeight] / 2.0)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set tapped [odb::dbNet_create $block [$leaf getName]_tapped]
  $tapped setSigType CLOCK
  [$buffer findITerm Y] connect $tapped
  $input connect $tapped
}

for {set round 0} {$round < 5 && [dict size $leaf_plan]} {incr round} {
  dict for {net entry} $leaf_plan {
    lassign $entry leaf ancestors level
    hang_leaf $leaf $ancestors $level
  }
  set now [port_leaf_offsets {ing*} INPUT]
  dict for {net entry} $leaf_plan {
    lassign $entry leaf ancestors level best
    lassign [dict get $now $net] ss ff
    set error [expr {$ff - $input_leaf_target_ff}]
    # a level that puts the leaf past the floor at SS counts as 100 ps off
    set score [expr {$ss < $input_leaf_floor_ss ? 100.0 : abs($error)}]
    if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $level $ss $ff] }
    if {$ss < $input_leaf_floor_ss || $error < -$input_leaf_window} {
      if {$level > 0} { incr level -1 }
    } elseif {$error > $input_leaf_window && $level < [llength $ancestors] - 1} {
      incr level
    }
    dict set leaf_plan $net [list $leaf $ancestors $level $best]
  }
}
dict for {net entry} $leaf_plan {
  lassign $entry leaf ancestors - best
  lassign $best - level ss ff
  hang_leaf $leaf $ancestors $level
  puts [format "%s: hung %d levels up: %.1f ps (SS) and %.1f ps (FF) from the mean" [$leaf getName] $level $ss $ff]
}

# port register leaves
# Sign-off holds the registers on port paths within 5% of the period from the
# mean. A leaf whose port registers still come early gets buffers in front
# of it, one for each 20 ps.
set offsets {}
dict for {net pair} [port_leaf_offsets] {
  dict set offsets $net [list [lindex $pair 0]]
}
set master [[ord::get_db] findMaster $clock_buffer]
dict for {net values} $offsets {
  set leaf [[$net getFirstOutput] getInst]
  if {![string match clkbuf* [$leaf getName]]} continue
  set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set stages [expr {int(round((-$offset - 10) / 20.0))}]
  if {$stages < 1} continue
  lassign [$leaf getLocation] x y
  set input [$leaf findITerm A]
  set upstream [$input getNet]
  $input disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set delay [odb::dbInst_create $block $master [$leaf getName]_delay$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block [$leaf getName]_delay$stage]
    $upstream setSigType CLOCK
    [$delay findITerm Y] connect $upstream
  }
  $input connect $upstream
  puts [format "%s: port registers %.1f ps from the mean, %d buffers" [$leaf getName] $offset $stages]
}

# shard clock pins
estimate_parasitics -placement
set view [open [lindex [block_views lib ss] 0]]
regexp {min_clock_tree_path.*?values\("([0-9.]+)"\).*?max_clock_tree_path.*?values\("([0-9.]+)"\)} [read $view] -> shard_min shard_max
close $view
set insertion [expr {($shard_min + $shard_max) / 2}]

# The pins hang on buffered branches from the trunk, each started beside the
# trunk buffer that drives its tap. Wire alone would load the trunk and slow
# every register below it: branches of bare wire from the root took the
# registers' mean from 590 to 820 ps.
set trunk {}
foreach net [$block getNets] {
  if {![regexp {^clknet_(0|1_[0-9]+_[0-9]+)_core_clk$} [$net getName]]} continue
  set driver [[$net getFirstOutput] getInst]
  dict set trunk [$net getName] [list [get_property [get_pins [$driver getName]/Y] arrival_max_rise] {*}[centre [$driver getBBox]]]
}
set root_buffer [[[$block findNet clknet_0_core_clk] getFirstOutput] getInst]
dict set trunk [[[$root_buffer findITerm A] getNet] getName] \
  [list [get_property [get_pins [$root_buffer getName]/A] arrival_max_rise] {*}[centre [$root_buffer getBBox]]]

proc remove_branch {shard} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ${shard}_clock_* [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  foreach net [$block getNets] {
    if {[string match ${shard}_clock_* [$net getName]]} { odb::dbNet_destroy $net }
  }
}

proc build_branch {shard iterm tap stages} {
  global block branch_buffer trunk
  set master [[ord::get_db] findMaster $branch_buffer]
  lassign [dict get $trunk $tap] - x0 y0
  lassign [centre [$iterm getBBox]] x1 y1
  set run [expr {abs($x1 - $x0)}]
  set length [expr {$run + abs($y1 - $y0)}]
  set net [$block findNet $tap]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= $run} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]
    }
    set buffer [odb::dbInst_create $block $master ${shard}_clock_$stage]
    $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${shard}_clock_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  # a last buffer beside the pin, so that the shard gets a sharp edge
  set buffer [odb::dbInst_create $block $master ${shard}_clock_$stages]
  $buffer setLocation [expr {round($x1 - [$master getWidth] / 2.0)}] [expr {round($y1 - [$master getHeight] / 2.0)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block ${shard}_clock_$stages]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}

# Each branch starts at the root with a buffer every 100 um. A pin off its
# target by more than 15 ps moves its branch to the tap that brings it
# nearest, or else takes one stage more (late) or less (early). The best
# of four tries is kept.
set branch_buffer BUFx16f_ASAP7_75t_SL
set stage_length 100.0
set plan {}
set best {}
lassign [dict get $trunk clknet_0_core_clk] - root_x root_y
foreach iterm $shard_pins {
  lassign [centre [$iterm getBBox]] x y
  set length [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
  dict set plan [[$iterm getInst] getName] [list $iterm clknet_0_core_clk [expr {max(1, int(round($length / $stage_length)))}]]
}
for {set round 0} {$round < 4} {incr round} {
  dict for {shard entry} $plan {
    lassign $entry iterm tap stages
    remove_branch $shard
    build_branch $shard $iterm $tap $stages
  }
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival core_clk ss] - $insertion}]
  dict for {shard entry} $plan {
    lassign $entry iterm tap stages
    set error [expr {[get_property [get_pins $shard/core_clk] arrival_max_rise] - $target}]
    if {![dict exists $best $shard] || abs($error) < abs([lindex [dict get $best $shard] 0])} {
      dict set best $shard [list $error $tap $stages]
    }
    lassign [dict get $best $shard] error tap stages
    lassign [centre [$iterm getBBox]] x1 y1
    lassign [dict get $trunk $tap] tap_arrival x0 y0
    set branch [expr {$target + $error - $tap_arrival}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set next $tap
    set next_error [expr {abs($error)}]
    dict for {name value} $trunk {
      lassign $value arrival x y
      if {($x - $root_x) * ($x1 - $root_x) < 0 || abs($x - $root_x) > abs($x1 - $root_x)} continue
      set estimate [expr {$arrival + $branch * (abs($x1 - $x) + abs($y1 - $y)) / $length - $target}]
      if {abs($estimate) < $next_error - 5} {
        set next $name
        set next_error [expr {abs($estimate)}]
      }
    }
    if {$next eq $tap && $error > 15} { incr stages }
    if {$next eq $tap && $error < -15 && $stages > 1} { incr stages -1 }
    dict set plan $shard [list $iterm $next $stages]
  }
}
dict for {shard entry} $best {
  lassign $entry - tap stages
  remove_branch $shard
  build_branch $shard [lindex [dict get $plan $shard] 0] $tap $stages
}

estimate_parasitics -placement
detailed_placement
report_stage $out/4_cts_tree
report_clock_skew > $out/4_cts.skew.txt

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again before repair.
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics -placement

# clock arrival at each shard's pin against the top's registers
set mean [mean_clock_arrival core_clk ss]
set handle [open $out/4_cts.shard_clock.txt w]
puts $handle [format "top registers, mean arrival: %.1f ps" $mean]
puts $handle [format "shard clock pin to its registers (SS view): %.1f to %.1f ps" $shard_min $shard_max]
puts $handle [format "shard clock pins, target: %.1f ps" [expr {$mean - $insertion}]]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fpe_shard" *] -filter "name == core_clk"] {
  puts $handle [format "%s: %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $handle

# the lane input registers' leaves against the mean, at SS and FF
set handle [open $out/4_cts.lane_clock.txt w]
puts $handle [format "lane input register leaves, target %.1f ps from the mean at FF; hung higher: %d" $input_leaf_target_ff [dict size $leaf_plan]]
dict for {net pair} [port_leaf_offsets {ing*} INPUT] {
  lassign $pair ss ff
  set leaf [[$net getFirstOutput] getInst]
  puts $handle [format "%s: %.1f ps (SS), %.1f ps (FF)%s" [$leaf getName] $ss $ff \
    [expr {[dict exists $leaf_plan $net] ? ", hung higher" : ""}]]
}
close $handle

# wires and slew again, now that the tree has moved cells
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_um

# setup here; hold is repaired after this session in one session a corner
# (flow/fpe_top.hold_repair.tcl), as sign-off times it
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $out/4_cts_setup
report_clock_skew >> $out/4_cts.skew.txt
save 4_cts_setup
