source flow/common.tcl
# Sign-off limits slew to 0.32 ns at every pin; the slow corner binds. After
# the ECO the drivers of pins that come within signal_slew_margin_ps of the
# limit on the extracted wires are listed, in a session with only the slow
# corner loaded, and take their SLVT twin (flow/signal_slew_swap.tcl), which
# has the same footprint and pins and needs no new routing. The ECO of run
# top_eco_1 (round 2) left one pin, wire24404/A, at 0.3229 ns in sign-off:
# the end of a 4.7 kohm wire from one of the ECO's BUFx2 repeaters. The
# test controls are held as in sign-off's functional mode (the flow's SDC
# leaves scan_en free).
load_checkpoint $out/$::env(SLEW_FROM).odb {ss}
set ::clock_tree_built 1
read_constraints flow/constraints/$design.func.sdc
set_case_analysis 0 [get_ports scan_en]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_route_slew.in.spef
read_spef $out/5_route_slew.in.spef

set limit_ps 320.0
set signal_slew_margin_ps 20.0
set threshold [expr {$limit_ps - $signal_slew_margin_ps}]
set drivers {}
set checked 0
set bracketed 0
foreach inst [get_cells *] {
  # the shards' and SRAMs' pins have no slew limit, and fill and taps no signal pin
  if {[regexp {^(fpe_shard|fakeregfile|FILLER|TAPCELL|DECAP)} [get_property $inst ref_name]]} continue
  foreach pin [get_pins -of_objects $inst] {
    incr checked
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    # Nets whose own names hold brackets, such as request[176], come back
    # from this session's SPEF with wrong wires: 157 of the 158 drivers that
    # a first version listed drove such nets, at up to 498 ps, and sign-off
    # reports none of them. They are counted and left to sign-off.
    set net_name [get_full_name $net]
    if {[string match {*\[*} $net_name] && [get_ports -quiet $net_name] eq ""} {
      incr bracketed
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $inst]
    } else {
      set source [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$source eq ""} continue
      set driver [get_full_name [get_cells -of_objects $source]]
    }
    puts [format "%s: %.1f ps at SS, driven by %s" [get_full_name $pin] $slew $driver]
    if {$driver ni $drivers} { lappend drivers $driver }
  }
}
if {$checked == 0} { error "signal slew: no pin was read" }
set handle [open $out/5_route_slew.drivers.txt w]
puts $handle [join $drivers \n]
close $handle
puts "pins read: $checked, drivers to swap: [llength $drivers], pins over on nets with bracketed names, not judged here: $bracketed"
