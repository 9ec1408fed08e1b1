# every SPEF read stops on a pin that it cannot find (review finding L21)
source flow/strict_spef.tcl
source flow/common.tcl
source flow/extraction.tcl
source flow/$design.eco.tcl
# the routed database that the stage starts from: the top's names stage
# comes ahead of it, so that no net shares a cell's name when the SPEF is read
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route_detail"}]
# Sign-off reads clock-pin slew at the typical corner alone, so the leaf
# drivers to resize are found in a session with only that corner loaded.
load_checkpoint $out/$eco_from.odb {tt}
set ::clock_tree_built 1
extract_wires $out/5_route_eco.in.spef
read_extracted $out/5_route_eco.in.spef flow/constraints/$design.func.sdc {tt}

# leaf drivers with a register clock pin above the limit less a margin
set limit $eco_clock_slew_ps
set drivers {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $limit} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set name [get_full_name [get_cells -of_objects $driver]]
  if {$name ni $drivers} { lappend drivers $name }
  puts [format "%s: %.1f ps at typical, driven by %s" [get_full_name $pin] $slew $name]
}
set handle [open $out/5_route_eco.clock_drivers.txt w]
puts $handle [join $drivers \n]
close $handle
puts "clock drivers to resize: [llength $drivers]"
