set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {none {}}
}

# the clock port behind a flop, through clock gates, buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} { return $driver }
    if {$kind ne "pin"} break
    set gate [$driver getInst]
    set next [$gate findITerm CLK]
    if {$next eq "NULL"} { set next [$gate findITerm A] }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [plain_name $inst]]} { return 1 }
  }
  return 0
}

proc band_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_net_$name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name $inst]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low, so synthesis leaves a tie cell, often
# behind a port buffer, on the old output net. Left in place, write_verilog
# joins that net to the port by name and shorts the chain end.
proc drop_constant_driver {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
        drop_constant_driver $input_net
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port $inst] $inst
}

# Flops go to vertical strips of equal count, one strip a chain, and each
# strip is walked in bands of ten rows from south to north, turning at every band.
set band [expr {round(10 * 0.27 * $dbu)}]
set report {}
dict for {clock chains} $scan_chain_groups {
  if {![dict exists $domains $clock]} { error "no scan flops on $clock" }
  set flops [dict get $domains $clock]
  set domains [dict remove $domains $clock]
  set count [llength $chains]
  set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
  # the floorplan check holds the chains to their length
  if {$per_chain > $max_chain_flops} {
    puts "scan chains: [llength $flops] flops on $clock need chains of $per_chain, over $max_chain_flops"
  }
  set by_x [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]
  set by_x [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] scan_in scan_out
    set strip [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set order [band_order $strip $band]
    # a chain must not end on the first stage of a synchronizer
    for {set turn 0} {$turn < [llength $order] && [is_first_stage [lindex $order end]]} {incr turn} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    set previous [port_net $block $scan_in]
    foreach inst $order {
      connect_pin [$inst findITerm SI] $previous
      set previous [output_net $block $inst]
    }
    set out_port [$block findBTerm $scan_out]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      drop_constant_driver $old_net
    }
    $out_port connect $previous
    lappend report [format "%-12s %-14s %-14s %5d" $clock $scan_in $scan_out [llength $order]]
  }
}
dict for {clock flops} $domains {
  error "[llength $flops] scan flops on $clock belong to no chain"
}

set handle [open $out/scan_chains.txt w]
puts $handle [join $report "\n"]
close $handle
puts "scan chains:\n[join $report "\n"]"
