source flow/common.tcl
load_checkpoint $out/3_place_detail.odb {ss ff}
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Take their clock pins off and hang them on the
# register tree afterwards.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "sram clock pins off the tree: [llength $sram_clock_pins]"

# clock tree
repair_clock_inverters
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $clock_buffer -buf_list [list $clock_buffer]

# leaf nets: a tree buffer that drives flops with no clock gate above it
proc ungated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops == 0 || ![ungated $net]} continue
  lappend leaves [list $net {*}[centre [$inst getBBox]]]
}
puts "ungated leaf nets: [llength $leaves]"

# Each SRAM's clock pins take a tree buffer of their own beside them, fed
# from the net that feeds the nearest leaf, so that they sit at a leaf's depth.
# Hung on a flop leaf, their load and wire slowed that leaf's flops past
# sign-off's clock slew at the typical corner.
set sram_pins {}
foreach iterm $sram_clock_pins {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
set sram_buffer [[ord::get_db] findMaster $clock_buffer]
set sram_leaf 0
dict for {name iterms} $sram_pins {
  lassign [centre [[lindex $iterms 0] getBBox]] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed [[[$best getFirstOutput] getInst] findITerm A]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$sram_leaf]
  set net [odb::dbNet_create $block clknet_sram_$sram_leaf]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$feed getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: clock pins on clkbuf_sram_%d, beside %s (%.1f um away)" $name $sram_leaf \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr sram_leaf
}

estimate_parasitics -placement
detailed_placement
report_stage $out/4_cts_tree
report_clock_skew > $out/4_cts.skew.txt

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again before repair.
set ::clock_tree_built 1
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics -placement
# The routed and extracted shard has read up to 10 ps less hold than this
# estimate (scan hops at FF), and the shard has no post-route hold repair.
set hold_margin 20
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $out/4_cts
report_clock_skew >> $out/4_cts.skew.txt
save 4_cts
