source flow/common.tcl
read_db $out/$::env(VT_FROM).odb

set block [ord::get_db_block]
set handle [open $out/5_route_vt.leaves.txt]
set leaves [string trim [read $handle]]
close $handle
foreach name $leaves {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {_(L|R)$} $master]} continue
  set twin [[ord::get_db] findMaster [regsub {_(L|R)$} $master _SL]]
  if {$twin eq "NULL"} { error "no SLVT twin of $master" }
  $inst swapMaster $twin
  puts "$name: $master to [$twin getName]"
}
save 5_route_vt
