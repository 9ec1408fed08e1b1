# A Verilog module may not hold a net and an instance of one name, and the
# sign-off's netlist reader stops on one. The top's place step named each
# scan pipeline flop and its output net alike (scan_pipe<k>), so each net
# that shares an instance's name takes the suffix _q here; only names change.
source flow/common.tcl
set from [expr {[info exists ::env(NAMES_FROM)] ? $::env(NAMES_FROM) : "5_route_detail"}]
read_db $out/$from.odb
set block [ord::get_db_block]
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_q
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _ }
  if {![$net rename $new]} { error "net $name could not be renamed to $new" }
  lappend renamed "$name -> $new"
}
puts "nets renamed: [llength $renamed]"
foreach line $renamed { puts "  $line" }
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { error "net [$net getName] still shares an instance's name" }
}
save 5_route_names
