# Touch-up, edit session: the edits of a post-route ECO pass (flow/eco.tcl,
# ECO_PASS=touch), from the lists that flow/touchup_list.tcl wrote, one
# corner and mode a session, on the same database (TOUCH_LISTS). No repair
# command runs here: repair_timing estimates the wires of each net that it
# tries a change on and keeps the estimate, and took a failing shift path
# for mended on run top_route_7's base.
#  - Hold: a delay cell ahead of each endpoint below the margin, the
#    smallest that covers the shortfall at FF (or at SS, by the kit's ratio),
#    and only where the endpoint's setup at SS keeps its margin after it.
#    A shortfall beyond the largest cell gets that cell, and the next round
#    lists the endpoint again.
#  - Setup: the cells of the failing path take their SLVT twin, which keeps
#    their footprint and their wires.
#  - Port registers late on their clock's mean arrival: the leaf buffer
#    and the buffers ahead of it that drive nothing else take their SLVT
#    twins, which keep their footprint and their wires.
# Every edit is written to $out/$eco_to.edits.txt.
namespace eval :: { source flow/touchup.settings.tcl }

proc touch_read_lists {} {
  set hold {}
  set budget {}
  set setup {}
  set split {}
  set slew {}
  set skew {}
  foreach file $::env(TOUCH_LISTS) {
    set handle [open $file]
    set corner ""
    foreach line [split [read $handle] \n] {
      if {[regexp {^# touch-up list: \S+, mode (\S+), corner (\S+)} $line -> mode corner]} continue
      if {[string match "#*" $line] || [string trim $line] eq ""} continue
      if {$corner eq ""} { error "touch-up: $file has no header" }
      set rest [lassign $line kind pin slack]
      if {![string is double -strict $slack]} { error "touch-up: unparsed line in $file: $line" }
      switch $kind {
        hold {
          # the shortfall as FF delay
          set need [expr {$::touch_hold_margin_ps - $slack}]
          if {$corner eq "ss"} { set need [expr {$need / $::touch_ss_over_ff}] }
          if {![dict exists $hold $pin] || [dict get $hold $pin] < $need} { dict set hold $pin $need }
        }
        budget {
          if {![dict exists $budget $pin] || [dict get $budget $pin] > $slack} { dict set budget $pin $slack }
        }
        setup {
          dict set setup $pin [concat [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : {}}] $rest]
        }
        split {
          dict set split $pin $rest
        }
        slew {
          dict set slew $rest $pin
        }
        skew {
          dict set skew $pin $rest
        }
        default { error "touch-up: unparsed line in $file: $line" }
      }
    }
    close $handle
    if {$corner eq ""} { error "touch-up: $file has no header" }
  }
  return [list $hold $budget $setup $split $slew $skew]
}

proc touch_edits {} {
  global touch_delay_cells touch_ss_over_ff touch_budget_margin_ps
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [touch_read_lists] hold budget setup split slew skew
  set log [open $::out/$::eco_to.edits.txt w]
  set round [expr {[info exists ::env(TOUCH_ROUND)] ? $::env(TOUCH_ROUND) : 1}]

  # the delay cells are barred from every other repair (flow/fpe_top.backend.tcl)
  source flow/fpe_top.backend.tcl
  allow_hold_cells
  set k 0
  set inserted 0
  set held 0
  dict for {pin need} $hold {
    set room [expr {[dict exists $budget $pin] ? [dict get $budget $pin] - $touch_budget_margin_ps : 1e9}]
    set chosen ""
    foreach {cell delay} $touch_delay_cells {
      if {$delay * $touch_ss_over_ff > $room} break
      set chosen $cell
      set chosen_delay $delay
      if {$delay >= $need} break
    }
    if {$chosen eq ""} {
      puts $log "held $pin: needs [format %.1f $need] ps at FF, setup has [format %.1f $room] ps over its margin"
      incr held
      continue
    }
    set sta_pin [get_pins -quiet $pin]
    if {![llength $sta_pin]} {
      # an output port: the delay cell takes its net where the port is the
      # net's only load
      set port [get_ports -quiet $pin]
      set net [expr {[llength $port] ? [get_nets -quiet -of_objects $port] : ""}]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        puts $log "held $pin: neither a cell pin nor a port alone on its net"
        incr held
        continue
      }
      incr k
      insert_buffer -buffer_cell $chosen -net $net -buffer_name touch${round}_hold$k -net_name touch${round}_hold_net$k
      puts $log "hold $pin: $chosen on the port's net ([format %.1f $need] ps short at FF)"
      incr inserted
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $sta_pin]]
    lassign [$inst getLocation] x y
    incr k
    insert_buffer -buffer_cell $chosen -load_pins $sta_pin \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name touch${round}_hold$k -net_name touch${round}_hold_net$k
    puts $log "hold $pin: $chosen ([format %.1f $need] ps short at FF)"
    incr inserted
  }
  bar_hold_cells

  set swapped 0
  dict for {pin cells} $setup {
    foreach name [lsort -unique $cells] {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_(L|R)$} $master -> stem]} continue
      set twin [[ord::get_db] findMaster ${stem}_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      puts $log "setup $pin: $name $master to ${stem}_SL"
      incr swapped
    }
  }
  # drivers of pins near the slew limit: the SLVT twin (same footprint), or
  # where the driver is SLVT already, the next size of its family
  set stronger 0
  set resized 0
  dict for {driver pin} $slew {
    set inst [sta::sta_to_db_inst [get_cells $driver]]
    set master [[$inst getMaster] getName]
    set next ""
    if {[regexp {^(.*)_(L|R)$} $master -> stem]} {
      set next [[ord::get_db] findMaster ${stem}_SL]
    } elseif {[regexp {^(.*x)([0-9]+)(f?)_ASAP7_75t_SL$} $master -> family size fast]} {
      for {set n [expr {$size + 1}]} {$n <= 2 * $size + 1} {incr n} {
        foreach variant [list $fast [expr {$fast eq "" ? "f" : ""}]] {
          set candidate [[ord::get_db] findMaster ${family}${n}${variant}_ASAP7_75t_SL]
          if {$candidate ne "NULL"} { set next $candidate; break }
        }
        if {$next ne "" && $next ne "NULL"} break
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      puts $log "slew $pin: $driver ($master) has no stronger twin"
      continue
    }
    $inst swapMaster $next
    puts $log "slew $pin: $driver $master to [$next getName]"
    incr stronger
    if {[regsub {_(L|R|SL)$} $master {}] ne [regsub {_(L|R|SL)$} [$next getName] {}]} { incr resized }
  }

  # Port registers late on their clock's mean: the leaf buffer and the
  # buffers ahead of it that drive nothing else take their SLVT twins
  set leaves 0
  set done {}
  dict for {pin leaf} $skew {
    set inst [$block findInst $leaf]
    if {$inst eq "NULL"} { error "touch-up: no clock buffer $leaf" }
    foreach buffer [skew_chain $inst] {
      set name [$buffer getName]
      if {$name in $done} continue
      set master [[$buffer getMaster] getName]
      regexp {^(.*)_(L|R)$} $master -> stem
      set twin [[ord::get_db] findMaster ${stem}_SL]
      if {$twin eq "NULL"} { error "touch-up: $master has no SLVT twin" }
      $buffer swapMaster $twin
      lappend done $name
      puts $log "skew $pin: clock buffer $name $master to ${stem}_SL"
      incr leaves
    }
  }

  # a repeater halfway along a long last hop of a failing setup path
  set splits 0
  dict for {pin driver} $split {
    set load [get_pins $pin]
    set from [get_pins $driver]
    lassign [[sta::sta_to_db_pin $load] getAvgXY] - x0 y0
    lassign [[sta::sta_to_db_pin $from] getAvgXY] - x1 y1
    insert_buffer -buffer_cell $::touch_split_cell -load_pins $load \
      -location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]] \
      -buffer_name touch${round}_split$splits -net_name touch${round}_split_net$splits
    puts $log "split $pin: $::touch_split_cell halfway from $driver"
    incr splits
  }
  close $log
  set summary "touch-up round $round: $stronger slew drivers made stronger, $splits last hops split; [dict size $hold] hold endpoints, $inserted delay cells inserted, $held held; [dict size $setup] setup endpoints, $swapped cells to SLVT; [dict size $skew] late port registers, $leaves clock buffers to SLVT"
  puts $summary
  # A round that only swapped threshold flavours changed no footprint and no
  # net: the database is saved as it stands, without the ECO's legalizing
  # and route. (On run top_route_8 the router, started with no net to route
  # again after 50 such swaps, made 522 markers in its first iteration.)
  if {$inserted == 0 && $splits == 0 && $resized == 0} {
    puts "touch-up round $round: threshold flavours alone, saved without a route"
    save $::eco_to
    exit
  }
}
touch_edits
