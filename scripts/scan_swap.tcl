set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc tie_low_net {block} {
  foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      return [[$inst findITerm L] getNet]
    }
  }
  set master [[ord::get_db] findMaster [lindex $::tie_low 0]]
  set inst [odb::dbInst_create $block $master scan_tie_low]
  set net [odb::dbNet_create $block scan_tie_low]
  [$inst findITerm [lindex $::tie_low 1]] connect $net
  return $net
}
set tie_net [tie_low_net $block]

# DFFHQN and SDFH both have only QN, so the swap keeps the logic. Flops with
# an asynchronous reset have no twin and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  incr swapped
}
puts "scan swap: $swapped flops now SDFH"
