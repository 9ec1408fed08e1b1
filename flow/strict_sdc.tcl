# A constraint that matches nothing stops the flow. OpenSTA only warns, and
# the constraint would then be lost without a trace.
namespace eval ::strict_sdc {
  variable commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
}

foreach command $::strict_sdc::commands {
  if {[info commands ::strict_sdc::$command] ne ""} continue
  rename ::$command ::strict_sdc::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::strict_sdc::COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
