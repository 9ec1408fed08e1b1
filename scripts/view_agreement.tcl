# usage: sta -exit scripts/view_agreement.tcl, one corner and one way a session
set way $::env(AGREE_WAY)
set corner $::env(AGREE_CORNER)
set mode $::env(AGREE_MODE)
set top_netlist $::env(AGREE_TOP_V)
set top_spef $::env(AGREE_TOP_SPEF)
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/platform.tcl

if {$way eq "view"} {
  set block_files [list $::env(AGREE_VIEW)]
} else {
  set block_files [list $::env(AGREE_SHARD_V) $::env(AGREE_SHARD_SPEF)]
}
foreach file [concat $top_netlist $top_spef $block_files [cell_libs $corner] $sram_libs] {
  if {![file exists $file]} {
    puts "FAIL missing file $file"
    exit 1
  }
}

sta::set_thread_count 3
foreach lib [concat [cell_libs $corner] $sram_libs] { read_liberty $lib }
if {$way eq "view"} {
  read_liberty $::env(AGREE_VIEW)
} else {
  read_verilog $::env(AGREE_SHARD_V)
}
read_verilog $top_netlist
link_design fpe_top
read_spef $top_spef
if {$way eq "flat"} {
  for {set shard 0} {$shard < 8} {incr shard} {
    read_spef -path u_shard$shard $::env(AGREE_SHARD_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc flow/constraints/fpe_top.$mode.sdc
set_propagated_clock [all_clocks]

# Port budgets count from the registers' mean clock arrival, which flat
# includes the shards' registers, so port paths differ by design. Only paths
# between registers are compared.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

proc worst {kind pin} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -through $pin -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set out [open $::env(AGREE_OUT) w]
puts $out "pin\tsetup_ps\thold_ps"
set count 0
for {set shard 0} {$shard < 8} {incr shard} {
  foreach pin [get_pins u_shard$shard/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[lindex [split $name /] end] in {core_clk VDD VSS} || $direction ni {input output}} continue
    set setup [worst max $pin]
    set hold [worst min $pin]
    if {$setup eq "" && $hold eq ""} continue
    puts $out [format "%s\t%s\t%s" $name $setup $hold]
    incr count
  }
}
close $out
puts "$way $mode $corner: $count shard pins with timed paths"
if {$count == 0} {
  puts "FAIL no shard pin has a timed path"
  exit 1
}
