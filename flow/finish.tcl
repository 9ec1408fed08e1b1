source flow/common.tcl
set routed [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_route_detail"}]
load_checkpoint $out/$routed.odb {ss ff}
set ::clock_tree_built 1
read_constraints flow/constraints/$design.func.sdc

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

# ASAP7 has one set of extraction rules, read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_final.spef
}
report_stage $out/6_final
report_clock_skew > $out/6_final.skew.txt
