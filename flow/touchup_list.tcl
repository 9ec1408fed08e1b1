# Touch-up, listing session: the routed database on its own extraction, one
# corner and one of sign-off's modes a session, as sign-off times them (scan
# enable held by case analysis, with the port budgets of that mode). Three
# readings made earlier touch-ups miss what sign-off then found:
#  - with two corners loaded, a shift path read as passing that FF alone,
#    and sign-off, read at -8.3 ps (design review P5);
#  - the flow's own constraints leave scan enable free, with other budgets;
#  - repair_timing estimates the wires of every net that it tries a change
#    on, and keeps the estimate: on run top_route_7's second touch-up, the
#    shift path's net read 13.5 fF where its extraction has 7.6, and the
#    repair took the endpoint for mended (+9.9 ps) with nothing inserted.
# This session changes nothing: it writes the endpoints short of the
# touch-up's margins, and the setup slack of every endpoint within
# touch_budget_ps, for flow/touchup_edits.tcl.
#
# TOUCH_FROM   database in $out, without .odb
# TOUCH_SPEF   its extraction (flow/eco_clock_slew.tcl's session)
# TOUCH_MODE   func or shift
# TOUCH_CORNER ss, tt or ff
# TOUCH_LIST   file to write
source flow/strict_spef.tcl
source flow/common.tcl
source flow/touchup.settings.tcl

# The kit's clock gate passes its clock edge only "when (ENA) + (!ENA * SE)".
# With scan enable held at 1 in the shift mode, OpenSTA then passes no edge,
# and the gated registers go untimed and out of the ports' mean clock arrival
# (the reference register of every port budget): on run top_route_7's base
# the shift mode's reference came 9 ps early and 172 endpoints read short of
# hold where sign-off, which times those registers, found one. This session
# reads the kit's register views with that condition left out, from copies
# made at run time in the stage's folder.
rename cell_libs cell_libs_kit
proc cell_libs {corner} {
  lmap lib [cell_libs_kit $corner] {
    expr {[string match *_SEQ_* [file tail $lib]] ? [ungated_copy $lib] : $lib}
  }
}
proc ungated_copy {lib} {
  set copy $::out/touchup_lib/[file tail $lib]
  file mkdir [file dirname $copy]
  set handle [open $lib]
  set text [read $handle]
  close $handle
  # the condition of the clock-to-output arcs alone (their timing groups)
  set count [regsub -all {(timing_type : combinational_(?:rise|fall);\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} { error "ungated_copy: no clock gate condition in $lib" }
  set handle [open $copy.[pid].tmp w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid].tmp $copy
  return $copy
}

set mode $::env(TOUCH_MODE)
set corner $::env(TOUCH_CORNER)
load_checkpoint $out/$::env(TOUCH_FROM).odb [list $corner]
set ::clock_tree_built 1
# the wires go in ahead of the constraints, as sign-off reads them (the
# ports' reference register is chosen on them), and again after them
read_spef $::env(TOUCH_SPEF)
source flow/strict_sdc.tcl
read_sdc flow/constraints/$design.$mode.sdc
read_spef $::env(TOUCH_SPEF)

set handle [open $::env(TOUCH_LIST) w]
puts $handle "# touch-up list: $::env(TOUCH_FROM), mode $mode, corner $corner"

# times in the kit's unit, ps
proc ps {value} { format %.2f $value }

# hold: every endpoint below the margin, at every corner and in both modes
set hold_count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $touch_hold_margin_ps] {
  set pin [get_full_name [get_property $path endpoint]]
  puts $handle "hold $pin [ps [get_property $path slack]]"
  incr hold_count
}

# setup: the functional mode at SS, the corner and mode where it binds; the
# shift clock's period is ten times the core's
set setup_count 0
set budget_count 0
if {$mode eq "func" && $corner eq "ss"} {
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $touch_budget_ps] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts $handle "budget $pin [ps $slack]"
    incr budget_count
    if {$slack >= $touch_setup_margin_ps} continue
    # the data path's cells, launch register and clock network left out
    set cells {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output"} continue
      # a port has no cell
      if {[catch {get_cells -quiet -of_objects $point_pin} cell] || ![llength $cell]} continue
      set name [get_full_name $cell]
      if {$name in $cells || [regexp $touch_fixed_cells [get_property $cell ref_name]]} continue
      lappend cells $name
    }
    puts $handle "setup $pin [ps $slack] $cells"
    incr setup_count
    # the wire into the endpoint: the last point's arrival less the
    # driver's, where a long last hop can be split by a repeater
    set points [get_property $path points]
    if {[llength $points] >= 2} {
      set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]
      if {$wire >= $touch_split_wire_ps} {
        puts $handle "split $pin [ps $wire] [get_full_name [get_property [lindex $points end-1] pin]]"
      }
    }
  }
}
# slew: every input pin with a Liberty limit that comes within the margin of
# it at SS, with its driver (the shards' and SRAMs' pins have no limit, and
# fill and taps no signal pin); run top_route_8's power pass left 84 pins
# over the kit's 320 ps
set slew_count 0
set slew_pins_read 0
if {$mode eq "func" && $corner eq "ss"} {
  set threshold [expr {$touch_slew_limit_ps - $touch_slew_margin_ps}]
  foreach inst [get_cells *] {
    if {[regexp {^(fpe_shard|fakeregfile|FILLER|TAPCELL|DECAP)} [get_property $inst ref_name]]} continue
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      incr slew_pins_read
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $threshold} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set source [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$source eq ""} continue
      puts $handle "slew [get_full_name $pin] [ps $slew] [get_full_name [get_cells -of_objects $source]]"
      incr slew_count
    }
  }
  if {$slew_pins_read == 0} { error "touch-up list: no input pin was read for slew" }
}
# port registers late on their clock's mean arrival, in the functional mode
# at every corner, with their leaf buffer where it or a buffer ahead of it
# that drives nothing else is not SLVT yet
set skew_count 0
set skew_over 0
set skew_note ""
if {$mode eq "func"} {
  # the port registers as the post-route ECO finds them (eco_port_registers)
  source flow/fpe_top.eco.tcl
  set port_pins [eco_port_registers]
  if {![llength $port_pins]} { error "touch-up list: no port register found" }
  foreach clock {core_clk host_clk} {
    set mean($clock) [mean_clock_arrival $clock]
    set worst_skew($clock) 0.0
    set limit($clock) [expr {$touch_skew_share * [get_property [get_clocks $clock] period]}]
    lassign [::clock_arrival::measure $clock] - pins -
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} { error "touch-up list: no arrival at $corner for [get_full_name $pin]" }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set offset_of($inst) [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean($clock)}]
      set clock_of($inst) $clock
      set pin_of($inst) $pin
    }
  }
  foreach iterm $port_pins {
    set inst [$iterm getInst]
    if {![info exists offset_of($inst)]} continue
    set clock $clock_of($inst)
    set offset $offset_of($inst)
    if {abs($offset) > $worst_skew($clock)} { set worst_skew($clock) [expr {abs($offset)}] }
    if {abs($offset) > $limit($clock)} { incr skew_over }
    if {$offset <= $limit($clock) - $touch_skew_margin_ps} continue
    set leaf [[$iterm getNet] getFirstOutput]
    if {$leaf eq "NULL"} { error "touch-up list: [$inst getName] has no clock driver" }
    set leaf [$leaf getInst]
    if {![llength [skew_chain $leaf]]} continue
    puts $handle "skew [get_full_name $pin_of($inst)] [ps $offset] [$leaf getName]"
    incr skew_count
  }
  set skew_note [format "; port registers from the mean at most %.1f ps (core_clk, limit %.1f) and %.1f ps (host_clk, limit %.1f), %d beyond the limit" \
    $worst_skew(core_clk) $limit(core_clk) $worst_skew(host_clk) $limit(host_clk) $skew_over]
}
close $handle
puts "touch-up list ($mode, $corner): $hold_count hold endpoints below $touch_hold_margin_ps ps, $setup_count setup endpoints below $touch_setup_margin_ps ps, $budget_count within $touch_budget_ps ps of setup, $slew_count pins within $touch_slew_margin_ps ps of the slew limit, $skew_count port registers within $touch_skew_margin_ps ps of the skew limit with a leaf to speed up$skew_note"
