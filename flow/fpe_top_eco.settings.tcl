source flow/fpe_top.settings.tcl

# Telemetry pins on the east edge, south to north in this order, four M4
# tracks apart from the centre of the first, and at least
# telemetry_verdict_gap um north of the verdict pins. The place is fixed, not
# found from the placement, because the order is published to the chip's top
# (integration notes, Pins); it centres the band on the telemetry logic of the
# base (262.17 um).
set telemetry_pins {tlm_valid tlm_ready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend telemetry_pins "tlm_data\[$bit\]"
}
set telemetry_pin_layer M4
set telemetry_pin_south 255.948
set telemetry_pin_pitch 0.192
set telemetry_verdict_gap 20.0

# ports whose paths the ECO repairs; every other cell and net is held
set eco_port_patterns {ing*_valid ing*_desc* ing*_ready vrd*_valid vrd*_verdict* tlm_*}

# Setup takes the base ECO's margin (flow/fpe_top.eco.tcl). Hold is repaired
# only where it fails, because the lane ports' hold is the base's, which
# sign-off passed. With the base's 12 ps the repair would put buffers on lane
# and scan inputs that the new pins and budgets do not need.
set eco_io_hold_margin 0

# Hold is repaired on the telemetry paths alone. The ECO moves no lane pin
# and keeps the lane ports' minimum delays, and its session loads SS and FF
# together, in which the SDC's reference register for the port budgets came
# 37 ps before the mean at FF on release 1.2's trial trees: the repair then
# read each lane input's hold about 35 ps worse than sign-off, which times
# each corner alone (implementation plan, Release 1.2).
set eco_io_hold_port_patterns {tlm_*}

# Every signal net but the clock nets is routed again on its guides
# (flow/fpe_top_eco_io.tcl): the telemetry data nets leave the FIFO's read
# multiplexer, whose 64 drivers stand in about 16 by 9 um, and with the
# cells round them holding their wires release run 5's ECO route kept 65 to
# 198 markers there.
set eco_io_route_all_signals 1

# Rounds after the route, while markers remain: the signal nets of every
# cell within eco_io_region_um of a marker lose their wires and the router
# runs again.
set eco_io_region_um 10.0
set eco_io_marker_rounds 2
