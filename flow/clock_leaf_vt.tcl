source flow/common.tcl
source flow/extraction.tcl
# Sign-off reads clock-pin slew at the typical corner alone, so the leaves are
# found in a session with only that corner loaded. A leaf whose registers see
# too slow an edge takes the SLVT twin of its buffer, which has the same
# footprint and pins and needs no new routing. Extraction drops the router's
# patches from the database, so the swap is made in a session of its own
# (flow/clock_leaf_swap.tcl).
load_checkpoint $out/$::env(VT_FROM).odb {tt}
set ::clock_tree_built 1
extract_wires $out/5_route_vt.in.spef
read_extracted $out/5_route_vt.in.spef flow/constraints/$design.func.sdc {tt}

# sign-off's 60 ps less a margin
set limit 55.0
set leaves {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $limit} continue
  set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  puts [format "%s: %.1f ps at typical, driven by %s" [get_full_name $pin] $slew $driver]
  if {$driver ni $leaves} { lappend leaves $driver }
}
set handle [open $out/5_route_vt.leaves.txt w]
puts $handle [join $leaves \n]
close $handle
puts "clock leaves to swap: [llength $leaves]"
