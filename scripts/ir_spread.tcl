# Static drop of the top with each shard's current spread over its supply
# straps (own check; see the top's ir row in signoff/pending).
#
# The drop analysis that sign-off runs takes a hardened block's whole current
# into one node at the block's centre on each of its straps. The shard draws
# its current all along its 22 pairs of M6 straps, through its own grid, so
# this check puts that current there: each shard's power goes to the pins of
# 24 small sink cells on every pair of straps, 5.4 um long each, and the
# shard itself draws nothing. Every other instance draws the power that
# sign-off's power check gave it, the nets are fed at the committed bump
# pattern, and the layers keep the database's resistance, except that M8 and
# M9, which have none, take M7's.
#
# usage: IR_ODB=... IR_POWER=instances.tsv IR_SHARD_MW=96.0 IR_BUMPS=signoff/fpe_top.bumps.toml
#        IR_OUT=dir openroad -exit scripts/ir_spread.tcl
# Two sessions: IR_STAGE=sinks adds the sink cells and writes sinks.odb to
# IR_OUT; IR_STAGE=solve (the default) reads a database and solves.
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "solve"}]
set lumped [expr {[info exists ::env(IR_LUMPED)] && $::env(IR_LUMPED)}]
read_db $::env(IR_ODB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(IR_OUT)
set volts 0.7
set shard_watts [expr {$::env(IR_SHARD_MW) / 1e3}]
set shards [lmap inst [$block getInsts] {if {[[$inst getMaster] getName] ne "fpe_shard"} continue; set inst}]

# layer resistance
set m7 [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] == 0} { $layer setResistance $m7 }
}

if {$stage eq "sinks"} {
# the shards' sink cells
set shard_master [[lindex $shards 0] getMaster]
set lib [$shard_master getLib]
set m6 [$tech findLayer M6]
set width [expr {round(5.4 * $dbu)}]
proc strap_boxes {master net} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -integer -index 1 $boxes]
}
set vdd_straps [strap_boxes $shard_master VDD]
set vss_straps [strap_boxes $shard_master VSS]
if {[llength $vdd_straps] != [llength $vss_straps] || ![llength $vdd_straps]} {
  error "the shard's VDD and VSS straps do not pair"
}
lassign [lindex $vss_straps 0] - vss_y0 - vss_y1
lassign [lindex $vdd_straps 0] sx0 vdd_y0 sx1 vdd_y1
set pair [expr {$vdd_y1 - $vss_y0}]
# two masters: VSS under VDD (shards placed N) and VDD under VSS (FS)
foreach {kind lower upper} {n VSS VDD fs VDD VSS} {
  set master [odb::dbMaster_create $lib shard_sink_$kind]
  $master setWidth $width
  $master setHeight $pair
  $master setType BLOCK
  foreach net [list $lower $upper] y [list 0 [expr {$pair - ($vss_y1 - $vss_y0)}]] {
    set mterm [odb::dbMTerm_create $master $net INOUT [expr {$net eq "VDD" ? "POWER" : "GROUND"}]]
    set mpin [odb::dbMPin_create $mterm]
    odb::dbBox_create $mpin $m6 0 $y $width [expr {$y + ($vss_y1 - $vss_y0)}]
  }
  $master setFrozen
  set sink_master($kind) $master
}
set height [$shard_master getHeight]
set sinks 0
foreach shard $shards {
  if {$lumped} continue
  lassign [$shard getLocation] ox oy
  set orient [$shard getOrient]
  if {$orient ni {R0 MX}} { error "[$shard getName] is placed $orient" }
  set kind [expr {$orient eq "R0" ? "n" : "fs"}]
  set placed {}
  foreach vss $vss_straps vdd $vdd_straps {
    lassign $vss - y0
    lassign $vdd - - - y1
    set y [expr {$orient eq "R0" ? $oy + $y0 : $oy + $height - $y1}]
    for {set x [expr {$ox + $sx0}]} {$x + $width <= $ox + $sx1} {incr x $width} {
      set sink [odb::dbInst_create $block $sink_master($kind) [$shard getName]_sink[llength $placed]]
      $sink setLocation $x $y
      $sink setPlacementStatus FIRM
      lappend placed [$sink getName]
    }
  }
  incr sinks [llength $placed]
  puts [format "ir_spread: %s (%s), %d sink cells" [$shard getName] $orient [llength $placed]]
}
global_connect
# the timing network knows only the masters that were read, so the sink
# cells are written and the database read again in a second session
if {$stage eq "sinks"} {
  write_db $out/sinks.odb
  exit
}

}

# instance power from sign-off's power check
set handle [open $::env(IR_POWER)]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "unexpected header in $::env(IR_POWER): $header"
}
set total 0.0
set count 0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell - - - watts
  if {$cell eq "fpe_shard"} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # the database keeps a flattened name's brackets escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "no instance $name in the database" }
  set name [$inst getName]
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $handle
puts [format "ir_spread: %d instances, %.2f mW" $count [expr {$total * 1e3}]]


# each shard's power: on the shard (IR_LUMPED=1) or shared by its sink cells
set sink_names {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_shard[0-9]+)_sink[0-9]+$} [$inst getName] -> owner]} { dict lappend sink_names $owner [$inst getName] }
}
foreach shard $shards {
  set names [expr {[dict exists $sink_names [$shard getName]] ? [dict get $sink_names [$shard getName]] : {}}]
  if {$lumped} {
    if {[llength $names]} { error "sink cells in a lumped analysis" }
    set_pdnsim_inst_power -inst [$shard getName] -power $shard_watts
  } else {
    if {![llength $names]} { error "[$shard getName] has no sink cells" }
    set_pdnsim_inst_power -inst [$shard getName] -power 0
    foreach name $names {
      set_pdnsim_inst_power -inst $name -power [expr {$shard_watts / [llength $names]}]
    }
  }
  puts [format "ir_spread: %s, %d sink cells" [$shard getName] [llength $names]]
}
# feed points: the bump pattern, as each net's only pins
set handle [open $::env(IR_BUMPS)]
set text [read $handle]
close $handle
foreach name {VDD VSS} {
  if {![regexp "sources\\.$name = \\\[(.*?)\\n\\\]" $text -> body]} { error "no sources for $name in $::env(IR_BUMPS)" }
  set points [regexp -all -inline {\["(M[0-9]+)", ([0-9.]+), ([0-9.]+)\]} $body]
  if {![llength $points]} { error "no bumps read for $name" }
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set bumps 0
  foreach {- layer x y} $points {
    set half [expr {round(0.8 * $dbu)}]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    incr bumps
  }
  $pin setPlacementStatus FIRM
  puts "ir_spread: $name fed at $bumps bumps"
}

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
# the worst drop of each net, against IR_LIMIT_PCT (default 2.5)
set limit [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 2.5}]
set failed 0
foreach name {VDD VSS} {
  file delete $out/$name.voltage.csv
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv
  set handle [open $out/$name.voltage.csv]
  gets $handle header
  set worst -1.0
  set where ""
  set nodes 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { error "unread line in $name.voltage.csv: $line" }
    set volt [lindex $fields 5]
    set drop [expr {$name eq "VDD" ? $volts - $volt : $volt}]
    if {$drop > $worst} {
      set worst $drop
      set where [join [lrange $fields 0 4] " "]
    }
    incr nodes
  }
  close $handle
  if {$nodes == 0} { error "no nodes in $name.voltage.csv" }
  set pct [expr {100.0 * $worst / $volts}]
  set verdict [expr {$pct <= $limit ? "pass" : "FAIL"}]
  if {$pct > $limit} { incr failed }
  puts [format "ir_spread: %s worst drop %.1f mV (%.2f%%, limit %.1f%%) at %s over %d nodes: %s" \
    $name [expr {$worst * 1e3}] $pct $limit $where $nodes $verdict]
}
if {$failed} { error "ir_spread: $failed nets over the limit" }
puts "ir_spread: both nets within the limit"
