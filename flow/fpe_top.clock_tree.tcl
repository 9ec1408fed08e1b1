source flow/common.tcl
source flow/fpe_top.backend.tcl
load_checkpoint $out/3_place_detail.odb {ss ff}
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The tree builder reads the shards' insertion delay from their timing views
# but turns it into wire length as delay over (R x C) per micron, which made
# a 0.34 ns latency into a 9 ns register tree. The shards' clock pins are
# balanced with the top's registers instead. Their own latency then comes on
# top, and is timed through their views.
repair_clock_inverters
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -root_buf $clock_buffer -buf_list [list $clock_buffer]

# A leaf buffer far from its registers gives them a slow edge: it is moved to
# their centre, and legalized with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  dict lappend leaves [$net getName] $iterm
}
set moved 0
dict for {name sinks} $leaves {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  # only nets whose every load is a register clock pin
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
  if {[llength $loads] != [llength $sinks]} continue
  set sx 0.0
  set sy 0.0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  set box [$buffer getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set by [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set reach [expr {(abs($cx - $bx) + abs($cy - $by)) / $dbu}]
  if {$reach <= $clock_leaf_reach} continue
  puts [format "clock leaf %s: %d registers, %.1f um from their centre, moved" [$buffer getName] [llength $sinks] $reach]
  $buffer setLocation [expr {round($cx - [$box getDX] / 2.0)}] [expr {round($cy - [$box getDY] / 2.0)}]
  incr moved
}
puts "clock leaves moved: $moved"

estimate_parasitics -placement
detailed_placement
report_stage $out/4_cts_tree
report_clock_skew > $out/4_cts.skew.txt

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again before repair.
set ::clock_tree_built 1
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics -placement

# clock arrival at each shard's pin against the top's registers
set view [open [lindex [block_views lib ss] 0]]
regexp {min_clock_tree_path.*?values\("([0-9.]+)"\).*?max_clock_tree_path.*?values\("([0-9.]+)"\)} [read $view] -> shard_min shard_max
close $view
set handle [open $out/4_cts.shard_clock.txt w]
puts $handle [format "top registers, mean arrival: %.1f ps" [mean_clock_arrival core_clk ss]]
puts $handle [format "shard clock pin to its registers (SS view): %.1f to %.1f ps" $shard_min $shard_max]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fpe_shard" *] -filter "name == core_clk"] {
  puts $handle [format "%s: %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $handle

set hold_margin $cts_hold_margin
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $out/4_cts
report_clock_skew >> $out/4_cts.skew.txt
save 4_cts
