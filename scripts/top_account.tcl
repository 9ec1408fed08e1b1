# Facts for the top's cell and hold-buffer account (scripts/top_account.py):
# every standard cell of a routed top with its class facts, and every tree
# of hold buffers with its driver, its loads and its timing at one corner.
#
# env: DESIGN, OUT_DIR, ACCOUNT_ODB (routed top), ACCOUNT_SPEF (its
# extracted wires; empty for the cell table alone), ACCOUNT_CORNER (ff),
# ACCOUNT_OUT (folder for the tables); FLOW_OVERRIDES names the shard views
# that the top was built on (flow/fpe_top12.overrides.tcl for the revised
# shard)
source flow/strict_spef.tcl
source flow/common.tcl
source flow/extraction.tcl
set corner $::env(ACCOUNT_CORNER)
set dest $::env(ACCOUNT_OUT)
file mkdir $dest
# one corner a session, as sign-off times them
load_checkpoint $::env(ACCOUNT_ODB) [list $corner]
# without extracted wires (a placed database), only the cell table
# ACCOUNT_SPEF=placement times a database before routing on the placement's
# wire estimate
set timed [expr {$::env(ACCOUNT_SPEF) ne ""}]
if {$::env(ACCOUNT_SPEF) eq "placement"} {
  set ::clock_tree_built 1
  read_constraints flow/constraints/$design.func.sdc
  estimate_parasitics_setup
  estimate_parasitics -placement
} elseif {$timed} {
  set ::clock_tree_built 1
  read_extracted $::env(ACCOUNT_SPEF) flow/constraints/$design.func.sdc [list $corner]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# times from get_property come in the constraints' unit, ps
proc ps {time} {
  if {$time eq "" || abs($time) > 1e20} { return - }
  format %.1f $time
}

# every cell: name, master, type, area, whether its output drives a clock
# net, and its threshold flavour
set handle [open $dest/cells.tsv w]
puts $handle "instance\tmaster\ttype\tarea_um2\tclock_net\tvt"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  set name [$master getName]
  set vt [expr {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour] ? $flavour : "-"}]
  puts $handle [join [list [$inst getName] $name $type \
    [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]] $clock $vt] \t]
}
close $handle
if {!$timed} {
  puts "account facts written to $dest (cells only)"
  return
}

# hold buffers: the resizer names them hold<N>
proc is_hold {inst} { regexp {^hold[0-9]+$} [$inst getName] }
proc is_buffer {inst} { regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName] }

proc driver_pin {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {none {}}
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# the source of a net through every buffer and inverter, hold buffers
# included: a port, a register's output, a shard's output or another cell;
# and the net that the source drives
proc source_of {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    lassign [driver_pin $net] kind driver
    if {$kind ne "pin"} { return [list $kind $driver $net] }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return [list shard [pin_name $driver] $net] }
    if {[$master isSequential]} { return [list register [pin_name $driver] $net] }
    if {![is_buffer $inst]} { return [list cell [pin_name $driver] $net] }
    set net [[$inst findITerm A] getNet]
  }
  error "no source within 256 buffers of [$net getName]"
}

# clock arrival (early, rising) at the register or shard behind a pin name
proc clock_arrival_of {inst} {
  set pin_name [expr {[[$inst getMaster] isBlock] ? "core_clk" : "CLK"}]
  set pin [get_pins -quiet [$inst getName]/$pin_name]
  if {$pin eq ""} { return - }
  ps [get_property $pin arrival_min_rise]
}

proc early_arrival {pin} {
  set rise ""
  set fall ""
  catch {set rise [get_property $pin arrival_min_rise]}
  catch {set fall [get_property $pin arrival_min_fall]}
  if {$rise eq "" || $fall eq ""} { return "" }
  expr {min($rise, $fall)}
}

# Every source with a hold buffer behind it, and every load reached from it
# through buffers: the load's kind, the hold buffers on the way, its hold
# slack, the early delay from the source's output to it, and the clock
# arrivals at the source's and the load's register or shard.
set sources {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  lassign [source_of [[$inst findITerm A] getNet]] kind name net
  dict set sources [$net getName] [list $kind $name $net]
}
set loads [open $dest/hold_loads.tsv w]
puts $loads "source_kind\tsource\tsource_clock_ps\tload\tload_kind\tload_clock_ps\thold_buffers\tslack_ps\tdelay_ps"
set buffers [open $dest/hold_buffers.tsv w]
puts $buffers "buffer\tmaster\tsource_kind\tsource\tload_kinds\tloads"
dict for {net_name entry} $sources {
  lassign $entry source_kind source net
  set source_clock -
  set source_time ""
  if {$source_kind in {register shard}} {
    set source_clock [clock_arrival_of [$block findInst [lindex [split $source /] 0]]]
  }
  if {$source_kind ne "port"} { set source_time [early_arrival [get_pins $source]] }
  # depth-first through the buffers; below(buffer) collects each hold
  # buffer's loads
  array unset below
  set stack [list [list $net 0 {}]]
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item current holds path
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        set output [[$load findITerm Y] getNet]
        if {$output eq "NULL"} continue
        if {[is_hold $load]} {
          lappend stack [list $output [expr {$holds + 1}] [concat $path [list [$load getName]]]]
        } else {
          lappend stack [list $output $holds $path]
        }
        continue
      }
      set name [pin_name $iterm]
      set master [$load getMaster]
      set kind [expr {[$master isBlock] ? "shard" : ([$master isSequential] ? "register" : "cell")}]
      set load_clock [expr {$kind in {shard register} ? [clock_arrival_of $load] : "-"}]
      set pin [get_pins $name]
      set slack ""
      catch {set slack [get_property $pin slack_min]}
      set end_time [early_arrival $pin]
      set delay [expr {$source_time ne "" && $end_time ne "" ? [ps [expr {$end_time - $source_time}]] : "-"}]
      puts $loads [join [list $source_kind $source $source_clock $name $kind $load_clock $holds [ps $slack] $delay] \t]
      foreach hold $path { lappend below($hold) "$kind:$name" }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      puts $loads [join [list $source_kind $source $source_clock [$bterm getName] port - $holds - -] \t]
      foreach hold $path { lappend below($hold) "port:[$bterm getName]" }
    }
  }
  foreach hold [array names below] {
    set kinds [lsort -unique [lmap item $below($hold) {lindex [split $item :] 0}]]
    puts $buffers [join [list $hold [[[$block findInst $hold] getMaster] getName] $source_kind $source [join $kinds ,] [join $below($hold) " "]] \t]
  }
}
close $loads
close $buffers

# clock arrivals at the shards' pins and the top registers' mean, at this
# corner
set handle [open $dest/clock_pins.tsv w]
puts $handle "pin\tarrival_ps"
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fpe_shard" *] -filter "name == core_clk"] {
  puts $handle "[get_full_name $pin]\t[ps [get_property $pin arrival_min_rise]]"
}
foreach clock {core_clk host_clk} {
  puts $handle "mean_registers_$clock\t[format %.1f [mean_clock_arrival $clock $corner]]"
}
close $handle
puts "account facts written to $dest"
