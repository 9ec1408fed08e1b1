source flow/common.tcl
source flow/extraction.tcl
set routed [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_route_detail"}]
load_checkpoint $out/$routed.odb {ss ff}
set ::clock_tree_built 1

# Fill every row. The filler takes the threshold flavour of its neighbours,
# so each flavour needs its own fill cells.
set fill_cells {}
foreach vt $vt_flavours {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF go out ahead of extraction, which drops the
# router's patches.
save 6_final
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v

extract_wires $out/6_final.spef
read_extracted $out/6_final.spef flow/constraints/$design.func.sdc {ss ff}
report_stage $out/6_final
report_clock_skew > $out/6_final.skew.txt
