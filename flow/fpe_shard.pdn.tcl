source flow/common.tcl
load_checkpoint $out/2_floorplan.odb {ss}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps over the logic and the SRAMs; the M6 straps are the pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 every 2.7 um: at 5.4 um the row ends beside the back-to-back SRAMs'
# pins, fed from one side only, dropped 0.67% against the 0.5% share
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply pins are thin M4 lines across them. With only the core's
# M5 straps on them, the drop in those lines was 1.34% against the 0.5%
# share, so each SRAM gets M5 straps of its own every 1.08 um.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

source scripts/supply_checks.tcl
check_supplies [ord::get_db_block] {VDD VSS}
save 2_pdn
