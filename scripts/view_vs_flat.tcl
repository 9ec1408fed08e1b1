# Diagnosis, not a check: one path into (or out of) a shard, timed through the
# shard's timing view and flat with the shard's netlist, in one session each.
#   sta -exit scripts/view_vs_flat.tcl
# VF_HOW    view | flat
# VF_CORNER SS | TT | FF       VF_MODE func | shift
# VF_TOP_V, VF_TOP_SPEF        the top's final netlist and SPEF
# VF_SHARD_V, VF_SHARD_SPEF    flat only: the shard's final netlist and SPEF
# VF_VIEW                      view only: the shard's Liberty view
# VF_FROM, VF_THROUGH, VF_TO   pins or instances, each optional
# VF_KIND                      max | min
set how $::env(VF_HOW)
set corner $::env(VF_CORNER)
set mode $::env(VF_MODE)
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/platform.tcl

foreach lib [concat [cell_libs $corner] $sram_libs] { read_liberty $lib }
if {$how eq "view"} {
  read_liberty $::env(VF_VIEW)
} else {
  read_verilog $::env(VF_SHARD_V)
}
read_verilog $::env(VF_TOP_V)
link_design fpe_top
read_spef $::env(VF_TOP_SPEF)
if {$how eq "flat"} {
  for {set shard 0} {$shard < 8} {incr shard} {
    read_spef -path u_shard$shard $::env(VF_SHARD_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc flow/constraints/fpe_top.$mode.sdc
set_propagated_clock [all_clocks]

set args [list -path_delay $::env(VF_KIND) -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1]
foreach {key flag} {VF_FROM -from VF_THROUGH -through VF_TO -to} {
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    lappend args $flag [get_pins $::env($key)]
  }
}
report_checks {*}$args
