source flow/common.tcl
load_checkpoint $out/2_floorplan.odb {ss}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps as in the shard's grid (M5 at half its density, so
# that fewer straps stand in the way of the shards' M5 pins), M7 straps over them, and
# the M8 and M9 mesh, whose M9 straps are the pins; each rail has an M9 strap
# every 40 um for the bumps. Run top_route_3's grid dropped from the M2 rails
# straight to the M7 straps, and pdngen's stacks there broke the V6 spacing
# and M4 width rules 93,731 times (review finding L10); the M2 to M5 and M5 to
# M6 connections are the shard's, which its own sign-off found clean, and the
# M6 to M7 cuts get the pitch that the shards' connection already uses.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the default via arrays break the V8 spacing rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the M7 straps cross the shards and drop onto their M6 straps; pdngen's
# arrays of V6 cuts are too dense for the spacing rule
define_pdn_grid -name shard -voltage_domains CORE -macro -cells fpe_shard -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid shard -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

source scripts/supply_checks.tcl
check_supplies [ord::get_db_block] {VDD VSS}
save 2_pdn
