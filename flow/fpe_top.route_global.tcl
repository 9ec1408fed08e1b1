# The top's global route: flow/route_global.tcl with the top's slew margin
# and without hold repair (flow/fpe_top.backend.tcl). The shard's signed-off
# layout was made with that script, which stays as it was.
source flow/common.tcl
source flow/fpe_top.backend.tcl
load_checkpoint $out/4_cts.odb {ss ff}
set ::clock_tree_built 1
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# M2 and M3 carry the pin access, so they keep more of their tracks free
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
global_route -congestion_iterations 100 -congestion_report_file $out/5_route_global.congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
report_stage $out/5_route_global_before
repair_design -slew_margin $route_slew_margin -cap_margin 10 -max_wire_length $max_wire_um
# Buffer removal took out the four repeaters that placement had put on the
# 518 um wire from scan_in[12] to u_shard3 and upsized its first buffer, which
# left 0.38 ns of slew at the pin and -131 ps after the ECO (run top_route_6).
# Hold is not repaired here: in a session with both corners the lane inputs
# read about 35 ps worse at FF than sign-off reads them (flow/
# fpe_top.hold_repair.tcl), and the post-route stage repairs hold on the
# extracted wires with the FF corner alone (flow/fpe_top.eco.tcl).
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
detailed_placement

# The incremental mode stopped on a vertical edge usage of 65535 (GRT-0229)
# after the repairs, so the whole design is routed again.
global_route -congestion_iterations 100 -congestion_report_file $out/5_route_global.congestion.rpt -verbose

repair_antennas -iterations 5 -ratio_margin 20

check_placement -verbose

estimate_parasitics -global_routing
report_stage $out/5_route_global
save 5_route_global
