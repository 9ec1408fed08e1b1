source flow/common.tcl
load_checkpoint $out/2_floorplan.odb {ss}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps as in the shard's grid (M5 at half its density, so
# that fewer straps stand in the way of the shards' M5 pins), M7 straps, and
# the M8 and M9 mesh, whose M9 straps are the pins; each rail has a column of
# M9 straps every 40 um for the bumps. The deck allows no M8 or M9 wider than
# 2 um, so the mesh takes more straps instead. Run top_route_4's grid, with
# M7 every 10.8 um, M8 every 20 um and one M9 strap a column, dropped 7.4%
# with the shards' current spread over their straps (review finding L11).
# The M6 to M7 cuts keep the pitch that the V6 spacing rule needs (finding
# L10).
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 5.0
foreach offset {10.0 12.6 15.2} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the default via arrays break the V8 spacing rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The M7 straps cross the shards and drop onto their M6 straps. The core
# straps stop half a row short of the shards, where the rows end a row short,
# so that the last rail under each shard still meets its M5 straps; with the
# full halo that rail had no cut to M5 and dropped 7.4% in run top_route_4.
define_pdn_grid -name shard -voltage_domains CORE -macro -cells fpe_shard -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid shard -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

source scripts/supply_checks.tcl
check_supplies [ord::get_db_block] {VDD VSS}
save 2_pdn
