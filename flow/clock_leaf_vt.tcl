source flow/common.tcl
# Sign-off reads clock-pin slew at the typical corner alone, so the leaves are
# found in a session with only that corner loaded. A leaf whose registers see
# too slow an edge takes the SLVT twin of its buffer, which has the same
# footprint and pins and needs no new routing.
load_checkpoint $out/$::env(VT_FROM).odb {tt}
set ::clock_tree_built 1
read_constraints flow/constraints/$design.func.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_route_vt.in.spef
read_spef $out/5_route_vt.in.spef

# sign-off's 60 ps less a margin
set limit 55.0
set block [ord::get_db_block]
set swapped {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $limit} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set inst [$block findInst [get_full_name $driver]]
  set master [[$inst getMaster] getName]
  puts [format "%s: %.1f ps at typical, driven by %s (%s)" [get_full_name $pin] $slew [$inst getName] $master]
  if {[$inst getName] in $swapped || ![regexp {_(L|R)$} $master]} continue
  set twin [[ord::get_db] findMaster [regsub {_(L|R)$} $master _SL]]
  if {$twin eq "NULL"} { error "no SLVT twin of $master" }
  $inst swapMaster $twin
  lappend swapped [$inst getName]
}
puts "clock leaves on SLVT: [llength $swapped]"
save 5_route_vt
