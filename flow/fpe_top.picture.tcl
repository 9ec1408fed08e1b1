read_db $::env(OUT_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_line {kind box} {
  set dbu $::dbu
  format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# registers by the unit that owns them; gates have no unit name after synthesis
proc kind_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return shard }
  if {[$master getType] eq "CORE_WELLTAP"} { return tap }
  if {![$master isSequential]} {
    if {[string match {BUF*} [$master getName]]} { return buffer }
    return logic
  }
  set name [string map {\\ {}} [$inst getName]]
  switch -glob $name {
    g_lane* { return lane }
    u_arbiter* - u_time* - u_host_window* { return arbiter }
    u_verdict_return* { return verdict }
    u_merge* - u_fifo* { return telemetry }
    default { return register }
  }
}

set lines [list [box_line die [$block getDieArea]]]
foreach blockage [$block getBlockages] {
  lappend lines [box_line keep_out [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind ne "tap"} {
    lappend lines [box_line $kind [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    lappend lines [box_line pin [$pin getBBox]]
  }
}

set handle [open $::env(OUT_DIR)/3_place.picture.tsv w]
puts $handle [join $lines "\n"]
close $handle
