source flow/common.tcl
# the drivers that flow/signal_slew_vt.tcl listed take their SLVT twin
read_db $out/$::env(SLEW_FROM).odb

set block [ord::get_db_block]
set handle [open $out/5_route_slew.drivers.txt]
set drivers [string trim [read $handle]]
close $handle
foreach name $drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "signal slew: no instance $name" }
  set master [[$inst getMaster] getName]
  if {![regexp {_(L|R)$} $master]} {
    puts "$name: $master has no faster flavour, left as it is"
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_(L|R)$} $master _SL]]
  if {$twin eq "NULL"} { error "no SLVT twin of $master" }
  $inst swapMaster $twin
  puts "$name: $master to [$twin getName]"
}
save 5_route_slew
