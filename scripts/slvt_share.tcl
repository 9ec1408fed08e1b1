# usage: SLVT_ODB=database openroad -exit scripts/slvt_share.tcl
set database $::env(SLVT_ODB)
set limit_pct 35.0

set failed 0
if {![file exists $database]} {
  puts "FAIL missing file $database"
  puts "SLVT SHARE FAIL"
  exit 1
}
read_db $database

set block [ord::get_db_block]

# logic cells only: macros, taps and fillers are left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  incr cells
  if {[string match *SLVT* [$master getName]] || [string match *_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "FAIL $database has no standard cells"
  set failed 1
} else {
  set share [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$share > $limit_pct ? "FAIL" : "PASS"}]
  puts [format "%s %s %d of %d cells SLVT, %.1f%% (limit %.0f%%)" $verdict [$block getName] $slvt $cells $share $limit_pct]
  if {$verdict eq "FAIL"} { set failed 1 }
}

if {$failed} {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"
