set keep_out_area 0.0

proc outline {area} {
  global aspect_ratio core_margin row_height site_width
  set width [snap [expr {sqrt($area * $aspect_ratio)}] $site_width]
  set height [snap [expr {$area / $width}] [expr {2 * $row_height}]]
  list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]
}

proc sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    # odb keeps the netlist's escapes in the name
    set plain [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] in $::sram_masters && [string match $pattern $plain]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "sram $pattern matches [llength $found] instances"
  }
  lindex $found 0
}

proc place_sram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# a column hangs from the north edge of the core, a macro grid step apart
proc hang_column {names x orientation} {
  global core_box macro_grid macro_gap
  lassign $core_box x0 y0 x1 y1
  set top $y1
  foreach name $names {
    set height [sram_height $name]
    set y [snap [expr {$top - $height}] $macro_grid]
    place_sram $name $x $y $orientation
    set top [expr {$y - $macro_gap}]
  }
}

proc sram_height {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  expr {double([$master getHeight]) / $::dbu}
}

proc sram_width {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  expr {double([$master getWidth]) / $::dbu}
}

# Pins sit on the west edge of every SRAM. The west column is mirrored so
# that its pins face east, into the logic; the centre pairs stand back to
# back with their pins facing west and east.
proc place_macros {} {
  global core_box sram_west sram_east sram_centre site_width
  lassign $core_box x0 y0 x1 y1

  set west [lmap pattern $sram_west {sram $pattern}]
  hang_column $west $x0 MY

  set east [lmap pattern $sram_east {sram $pattern}]
  set width [sram_width [lindex $east 0]]
  hang_column $east [expr {$x0 + [snap [expr {$x1 - $x0 - $width}] $site_width]}] R0

  set middle [expr {$x0 + [snap [expr {($x1 - $x0) / 2}] $site_width]}]
  set left {}
  set right {}
  foreach {west_side east_side} $sram_centre {
    lappend left [sram $west_side]
    lappend right [sram $east_side]
  }
  hang_column $left [expr {$middle - [sram_width [lindex $left 0]]}] R0
  hang_column $right $middle MY
}

proc place_blockages {} {}

# Pins go in function groups, west to east, at a fixed pitch and centred on
# the edge. Each bus keeps its bits in order.
proc place_ports {} {
  global pin_groups pin_pitch pin_layer pin_depth pin_edge
  set block [ord::get_db_block]
  set names {}
  foreach pattern [concat {*}$pin_groups] {
    set members [lmap bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      $bterm getName
    }]
    lappend names {*}[lsort -dictionary $members]
  }
  set all [llength [$block getBTerms]]
  if {[llength $names] != $all || [llength [lsort -unique $names]] != $all} {
    error "pin groups place [llength [lsort -unique $names]] of $all pins"
  }
  set width [expr {double([[$block getDieArea] xMax]) / $::dbu}]
  set y [expr {$pin_depth / 2}]
  if {$pin_edge eq "top"} {
    set y [expr {double([[$block getDieArea] yMax]) / $::dbu - $pin_depth / 2}]
  }
  set span [expr {($all - 1) * $pin_pitch}]
  set x [snap [expr {($width - $span) / 2}] $pin_pitch]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list [format %.3f [expr {$x + 0.012}]] $y] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
}
