source flow/common.tcl
source flow/extraction.tcl
# Sign-off holds each pin to its Liberty slew limit. The kit sets 0.32 ns on
# standard-cell inputs only; outputs keep the library default of 4 ns and the
# shard's view sets none, so the drivers of the long request wires into the
# shards, at up to 0.62 ns at SS, are not judged. After the ECO the drivers of
# input pins that come within signal_slew_margin_ps of the limit on the
# extracted wires are listed, in a session with only the slow corner loaded,
# and take their SLVT twin (flow/signal_slew_swap.tcl), which has the same
# footprint and pins and needs no new routing. The ECO of run top_eco_1
# (round 2) left one pin, wire24404/A, at 0.3229 ns in sign-off: the end of a
# 4.7 kohm wire from one of the ECO's BUFx2 repeaters. The test controls are
# held as in sign-off's functional mode (the flow's SDC leaves scan_en free).
load_checkpoint $out/$::env(SLEW_FROM).odb {ss}
set ::clock_tree_built 1
extract_wires $out/5_route_slew.in.spef
read_extracted $out/5_route_slew.in.spef flow/constraints/$design.func.sdc {ss}
set_case_analysis 0 [get_ports scan_en]

set limit_ps 320.0
set signal_slew_margin_ps 20.0
set threshold [expr {$limit_ps - $signal_slew_margin_ps}]
set drivers {}
set checked 0
foreach inst [get_cells *] {
  # the shards' and SRAMs' pins have no slew limit, and fill and taps no signal pin
  if {[regexp {^(fpe_shard|fakeregfile|FILLER|TAPCELL|DECAP)} [get_property $inst ref_name]]} continue
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    incr checked
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set source [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$source eq ""} continue
    set driver [get_full_name [get_cells -of_objects $source]]
    puts [format "%s: %.1f ps at SS, driven by %s" [get_full_name $pin] $slew $driver]
    if {$driver ni $drivers} { lappend drivers $driver }
  }
}
if {$checked == 0} { error "signal slew: no pin was read" }
set handle [open $out/5_route_slew.drivers.txt w]
puts $handle [join $drivers \n]
close $handle
puts "input pins read: $checked, drivers to swap: [llength $drivers]"
