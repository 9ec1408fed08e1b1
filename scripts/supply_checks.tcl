# every supply pin on its net, and each net one piece that reaches its pins
proc check_supplies {block nets} {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach pin [lrange $loose 0 19] {
    puts "supply pin not connected: $pin"
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not connected"
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      error "supply net $name is missing"
    }
    check_power_grid -net $name -error_file $::out/grid_$name.rpt
  }
  puts "supplies: every supply pin connected, [join $nets { and }] pass check_power_grid"
}
