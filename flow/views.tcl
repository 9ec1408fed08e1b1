source flow/common.tcl
# One corner a session: with several loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set odb $::env(VIEW_ODB)
load_checkpoint $odb [list $corner]

if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  # The routed database: built tree and extracted wires, with budgets from
  # the tree's mean arrival. The wires are read again after the constraints,
  # since a load set after them is timed wrongly until they are.
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_constraints flow/constraints/$design.func.sdc
  read_spef $::env(VIEW_SPEF)
} else {
  read_constraints flow/constraints/$design.func.sdc
  estimate_parasitics_setup
  estimate_parasitics -placement
}
report_checks -path_delay max -digits 1 > $out/${design}_[string toupper $corner].view_check.txt

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
write_timing_model -library_name ${design}_[string toupper $corner] $out/${design}_[string toupper $corner].lib
