# usage: openroad -exit scripts/spef_agreement.tcl, first with SPEF_WAY=flow
# (or constraints_first) on SPEF_ODB, then with SPEF_WAY=signoff on the
# sign-off run SPEF_SIGNOFF, which compares the two
source flow/common.tcl
source flow/extraction.tcl
set way $::env(SPEF_WAY)
if {$way ni {flow constraints_first signoff}} { error "SPEF_WAY is flow, constraints_first or signoff, not $way" }
set sdc flow/constraints/$design.func.sdc
set table $out/flow.tsv
set apart_ps 10.0

proc fail_missing {files} {
  foreach file $files {
    if {![file exists $file]} {
      puts "FAIL missing file $file"
      puts "SPEF AGREEMENT FAIL"
      exit 1
    }
  }
}

proc pin_values {} {
  set values {}
  foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
      dict set values [list slew [get_full_name $pin]] [get_property $pin slew_max]
    }
  }
  foreach pin [sta::endpoints] {
    dict set values [list setup [get_full_name $pin]] [get_property $pin slack_max]
    dict set values [list hold [get_full_name $pin]] [get_property $pin slack_min]
  }
  return $values
}

# unconstrained ends have no finite slack
proc apart {a b limit} {
  if {![string is double -strict $a] || ![string is double -strict $b]} { return [expr {$a ne $b}] }
  if {abs($a) > 1e20 && abs($b) > 1e20} { return 0 }
  expr {abs($a - $b) > $limit}
}

# the flow's way: its own extraction of its database, read by its stages
if {$way ne "signoff"} {
  file delete $table
  set odb $::env(SPEF_ODB)
  fail_missing [list $odb]
  load_checkpoint $odb {ss}
  set ::clock_tree_built 1
  if {$way eq "flow"} {
    extract_wires $out/flow.spef
    read_extracted $out/flow.spef $sdc {ss}
  } else {
    # the stages' order before the wires went in ahead of the SDC
    read_constraints $sdc
    extract_wires $out/flow.spef
    read_spef $out/flow.spef
  }
  set_case_analysis 0 [get_ports scan_en]
  set handle [open $table w]
  dict for {key value} [pin_values] {
    lassign $key kind name
    puts $handle "$kind\t$name\t$value"
  }
  close $handle
  puts "SPEF AGREEMENT $way values written to $table"
  exit 0
}

# sign-off's way: its SPEF of the final layout, read with the SPEF's divider
set signoff $::env(SPEF_SIGNOFF)
set final_odb $signoff/layout/final.odb
set spef $signoff/parasitics/SS.spef
fail_missing [list $final_odb $spef $table]
load_checkpoint $final_odb {ss}
set ::clock_tree_built 1
set handle [open $spef]
regexp -line {^\*DIVIDER\s+(\S+)} [read $handle 4096] -> divider
close $handle
sta::set_path_divider $divider
read_spef $spef
read_constraints $sdc
set_case_analysis 0 [get_ports scan_en]
read_spef $spef
sta::set_path_divider /
set signoff_values [pin_values]

set handle [open $table]
set flow_values {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] kind name value
  dict set flow_values [list $kind $name] $value
}
close $handle

set compared {slew {} end {}}
set differing {slew {} end {}}
set unmatched {}
dict for {key value} $flow_values {
  lassign $key kind name
  set group [expr {$kind eq "slew" ? "slew" : "end"}]
  if {![dict exists $signoff_values $key]} {
    lappend unmatched $name
    continue
  }
  dict set compared $group $name 1
  set other [dict get $signoff_values $key]
  if {![apart $value $other $apart_ps] || [dict exists $differing $group $name]} continue
  dict set differing $group $name 1
  if {[dict size [dict get $differing $group]] <= 10} {
    puts "  $kind $name: flow $value, sign-off $other"
  }
}
dict for {key value} $signoff_values {
  if {![dict exists $flow_values $key]} { lappend unmatched [lindex $key 1] }
}

set pins [dict size [dict get $differing slew]]
set ends [dict size [dict get $differing end]]
puts [format "%d of %d pins with slew more than %.0f ps apart at SS" $pins [dict size [dict get $compared slew]] $apart_ps]
puts [format "%d of %d endpoints with setup or hold slack more than %.0f ps apart at SS" $ends [dict size [dict get $compared end]] $apart_ps]
if {[llength $unmatched]} { puts "FAIL [llength $unmatched] pins or endpoints on one side only, first [lindex $unmatched 0]" }
if {$pins} { puts "FAIL $pins pins differ in slew" }
if {$ends} { puts "FAIL $ends endpoints differ in slack" }
if {$pins || $ends || [llength $unmatched]} {
  puts "SPEF AGREEMENT FAIL"
  exit 1
}
puts "SPEF AGREEMENT PASS"
