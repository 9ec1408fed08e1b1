source flow/common.tcl
set corner $::env(VIEW_CORNER)
load_checkpoint $out/$::env(FROM).odb [list $corner]
read_constraints flow/constraints/$design.func.sdc
estimate_parasitics_setup
estimate_parasitics -placement

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
write_timing_model -library_name ${design}_[string toupper $corner] $out/${design}_[string toupper $corner].lib
