# Each fault is planted in a copy of the power-grid checkpoint, and the flow's
# own check must stop on it.
source flow/common.tcl
load_checkpoint $out/2_pdn.odb {ss}
source scripts/floorplan_checks.tcl
source scripts/supply_checks.tcl
set block [ord::get_db_block]
file mkdir $out/faults
set missed 0

proc expect_failure {name pattern script} {
  if {![catch {uplevel 1 $script} message]} {
    puts "fault $name: not caught"
    incr ::missed
  } elseif {![string match $pattern $message]} {
    puts "fault $name: stopped for another reason: $message"
    incr ::missed
  } else {
    puts "fault $name: caught ($message)"
  }
}

set handle [open flow/constraints/$design.func.sdc]
set sdc [read $handle]
close $handle

# outputs without a delay are unconstrained endpoints
set handle [open $out/faults/unconstrained.sdc w]
puts $handle [regsub -all -line {^set_output_delay .*$} $sdc {}]
close $handle
expect_failure unconstrained_output "check_setup is not clean*" {
  read_constraints $out/faults/unconstrained.sdc
}

# a constraint on a port that the design lacks
set handle [open $out/faults/unmatched.sdc w]
puts $handle $sdc
puts $handle {set_input_delay 0 -clock core_clk [get_ports req_ready]}
close $handle
expect_failure unmatched_port "*matches nothing*" {
  read_constraints $out/faults/unmatched.sdc
}

# an SRAM moved onto its neighbour
set macros [macros_of $block]
set first [lindex $macros 0]
set second [lindex $macros 1]
set saved [$first getLocation]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$first setPlacementStatus FIRM
expect_failure overlapping_macro "*macro faults" {
  check_macros $block
}
$first setPlacementStatus PLACED
$first setLocation {*}$saved
$first setPlacementStatus FIRM

# an SRAM turned so that its pins face the core edge
set orient [$first getOrient]
set before [[$first getBBox] xMin]
$first setPlacementStatus PLACED
$first setOrient [expr {$orient eq "MY" ? "R0" : "MY"}]
lassign [$first getLocation] x y
$first setLocation [expr {$x + $before - [[$first getBBox] xMin]}] $y
$first setPlacementStatus FIRM
expect_failure turned_macro "*macro faults" {
  check_macros $block
}

# an SRAM supply pin left off its net
[$second findITerm VDD] disconnect
expect_failure unconnected_supply "*supply pins are not connected" {
  check_supplies $block {VDD VSS}
}

if {$missed} {
  puts "flow faults: $missed not caught"
  exit 1
}
puts "flow faults: every fault caught"
