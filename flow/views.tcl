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
set name ${design}_[string toupper $corner]
report_checks -path_delay max -digits 1 > $out/$name.view_check.txt

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
write_timing_model -library_name $name $out/$name.model.lib

# input constraints by input slew
# write_timing_model leaves out the derates and takes each input at the slew
# of an ideal driver, so a long top-level wire into a pin was timed 40 to 60 ps
# too kindly. Each input's setup and hold constraint is timed here instead,
# with the derates, from the pin at the clock edge to every register behind it,
# once for each input slew.
set clock [get_clocks core_clk]
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk VDD VSS}} { lappend data_inputs $port }
}
set_input_delay 0 -clock $clock $data_inputs

proc worst_slack {kind edge port} {
  set paths [find_timing_paths -path_delay $kind -${edge}_from $port -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# slews up to sign-off's limit, which the view also puts on every data input
set view_input_slews {0 20 40 80 120 160 240 320}
set table [open $out/$name.constraints.tsv w]
puts $table "port\tslew_ps\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
foreach slew $view_input_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set row [list [get_full_name $port] $slew]
    foreach kind {max min} {
      foreach edge {rise fall} {
        set slack [worst_slack $kind $edge $port]
        if {$slack eq "" || $slack > 1e20} {
          lappend row -
        } elseif {$kind eq "max"} {
          lappend row [format %.4f [expr {$period - $slack}]]
        } else {
          lappend row [format %.4f [expr {-$slack}]]
        }
      }
    }
    puts $table [join $row \t]
  }
}
close $table

# clock-to-output at each external load
# write_timing_model takes each output's load as lumped at the driver, so
# the wire inside the block from its last buffer to the pin does not slow the
# edge: its slow view gave scan_out[0] 1 ps of slew per fF of load, where the
# extracted wire gives 7.8 (fast corner), and the top read slew at SS and TT
# too kindly behind the shards' outputs. It also gives every corner the latest
# clock-to-output, which read hold at FF up to 27 ps kinder than flat. Each
# corner's clock-to-output is therefore timed here on the extracted wires:
# the latest at SS and TT, the earliest at FF, without derates but the SRAMs'
# extra share, since the top derates the shard's arcs by its own 5%. Each
# external load is timed with the wires read again, which reduces them with
# that load at the pin; the tables are then indexed as the model's are, pin
# capacitance included (flow/view_tables.py).
set tables [list $out/$name.model.lib $out/$name.constraints.tsv [lindex $view_input_slews end]]
if {$corner eq "ff"} {
  set output_kind min
} else {
  set output_kind max
}
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early [expr {0.90 / 0.95}] -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late [expr {1.10 / 1.05}] -cell_delay [get_lib_cells */fakeregfile_*]
set data_outputs [all_outputs]
set_output_delay 0 -clock $clock $data_outputs
set table [open $out/$name.outputs.tsv w]
puts $table "port\tload_ff\tdelay_rise\tdelay_fall\tslew_rise\tslew_fall"
foreach load {0 1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32 368.64 737.28} {
  set_load $load $data_outputs
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  } else {
    estimate_parasitics -placement
  }
  foreach port $data_outputs {
    set delays {}
    set slews {}
    foreach edge {rise fall} {
      set path [find_timing_paths -path_delay $output_kind -${edge}_to $port -group_path_count 1]
      if {$path eq ""} break
      set point [lindex [get_property $path points] end]
      lappend delays [format %.4f [get_property $point arrival]]
      lappend slews [format %.4f [get_property [get_property $point pin] slew_${output_kind}_$edge]]
    }
    if {[llength $delays] == 2} {
      puts $table [join [concat [get_full_name $port] $load $delays $slews] \t]
    }
  }
}
close $table
lappend tables $out/$name.outputs.tsv

exec python3 flow/view_tables.py {*}$tables $out/$name.lib
