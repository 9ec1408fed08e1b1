source scripts/floorplan_checks.tcl

set keep_out_area [expr {$keep_out_size * $keep_out_size}]

proc outline {area} {
  global aspect_ratio core_margin row_height site_width
  set width [snap [expr {sqrt($area * $aspect_ratio)}] $site_width]
  set height [snap [expr {$area / $width}] [expr {2 * $row_height}]]
  list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]
}

proc die_width {} {
  expr {double([[[ord::get_db_block] getDieArea] xMax]) / $::dbu}
}

proc die_height {} {
  expr {double([[[ord::get_db_block] getDieArea] yMax]) / $::dbu}
}

# shard instances by number, from the instance names u_shard0 to u_shard7
proc shards {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fpe_shard"} continue
    if {![regexp {^u_shard([0-7])$} [$inst getName] -> number]} {
      error "shard instance [$inst getName] has no number"
    }
    dict set found $number $inst
  }
  if {[dict size $found] != 8} {
    error "found [dict size $found] shards, expected 8"
  }
  lmap number [lsort -integer [dict keys $found]] {dict get $found $number}
}

proc shard_size {} {
  set master [[lindex [shards] 0] getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Shard k stands in column k mod 4, in the north row (R0) for k below 4 and
# in the south row (MX) otherwise, so every pin edge faces the spine. Column
# origins sit on the M5 track pitch, which keeps the shard pins on track, and
# each channel is the largest width on that pitch up to the planned one.
proc place_macros {} {
  global core_box core_margin shard_channel shard_edge_gap shard_grid row_height
  lassign $core_box x0 y0 x1 y1
  lassign [shard_size] width height
  set span [expr {4 * $width + 3 * $shard_channel}]
  set west [snap [expr {($x0 + $x1 - $span) / 2}] $shard_grid]
  set columns [list $west]
  for {set column 1} {$column < 4} {incr column} {
    lappend columns [snap [expr {[lindex $columns end] + $width + $shard_channel}] $shard_grid]
  }

  set die_top [expr {$y1 + $core_margin}]
  set north [expr {$y0 + [snap [expr {$die_top - $shard_edge_gap - $height - $y0}] $row_height]}]
  set south [expr {$y0 + [snap [expr {$shard_edge_gap - $core_margin}] $row_height]}]
  set number 0
  foreach inst [shards] {
    set x [lindex $columns [expr {$number % 4}]]
    if {$number < 4} {
      place_macro -macro_name [$inst getName] -location [list $x $north] -orientation R0 -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $south] -orientation MX -exact
    }
    incr number
  }
}

# the spine lies between the south edge of the north row and the north edge
# of the south row
proc spine {} {
  set north_y {}
  set south_y {}
  foreach inst [shards] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] eq "R0"} {
      lappend north_y $y0
    } else {
      lappend south_y $y1
    }
  }
  list [tcl::mathfunc::max {*}$south_y] [tcl::mathfunc::min {*}$north_y]
}

proc keep_out_box {} {
  global keep_out_size site_width row_height
  lassign [spine] spine_y0 spine_y1
  set x0 [snap [expr {[die_width] / 5}] $site_width]
  set y0 [snap [expr {($spine_y0 + $spine_y1 - $keep_out_size) / 2}] $row_height]
  list $x0 $y0 [expr {$x0 + $keep_out_size}] [expr {$y0 + $keep_out_size}]
}

# The monitor keep-out takes no cells and no metal of the block below M8.
# Rows are cut back from it, and the taps are inserted again so that the new
# row ends get theirs. The rows just above and below it go too, because the
# rail that they share with the keep-out would lie on its edge.
proc place_blockages {} {
  global keep_out_layers tap_cell macro_halo row_height
  set block [ord::get_db_block]
  set keep [keep_out_box]
  set box [lmap value $keep {expr {round($value * $::dbu)}}]
  odb::dbBlockage_create $block {*}$box
  foreach name $keep_out_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$box
  }

  tapcell_ripup
  lassign $box keep_x0 keep_y0 keep_x1 keep_y1
  lassign $keep x0 y0 x1 y1
  set cut [list $x0 [expr {$y0 - $row_height}] $x1 [expr {$y1 + $row_height}]]
  foreach row [$block getRows] {
    if {![boxes_overlap [box_um [$row getBBox]] $cut]} continue
    lassign [$row getOrigin] x y
    set step [$row getSpacing]
    set sites [$row getSiteCount]
    set west [expr {($keep_x0 - $x) / $step}]
    set east [expr {($keep_x1 - $x + $step - 1) / $step}]
    if {$west > 0} {
      odb::dbRow_create $block [$row getName]_west [$row getSite] $x $y [$row getOrient] [$row getDirection] $west $step
    }
    if {$east < $sites} {
      odb::dbRow_create $block [$row getName]_east [$row getSite] [expr {$x + $east * $step}] $y \
        [$row getOrient] [$row getDirection] [expr {$sites - $east}] $step
    }
    odb::dbRow_destroy $row
  }
  tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  puts [format "keep-out %.2f %.2f %.2f %.2f um, on %s" {*}$keep [join $keep_out_layers ,]]
}

proc buses_in_order {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base [list $bit $name]
    }
  }
  dict for {base bits} $buses {
    set_io_pin_constraint -group -order -pin_names [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  }
}

proc pin_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# West edge: lanes 0 and 1 north of the spine centre, the clock, reset and
# test pins at the centre, lanes 2 and 3 south of it. East edge: the verdicts
# at the spine, lane 0 northmost. North edge: telemetry, host clock and host
# reset above the east end.
proc place_ports {} {
  global lane_pin_span verdict_pin_span pin_hor_layer pin_ver_layer shard_channel
  lassign [spine] spine_y0 spine_y1
  set centre [expr {($spine_y0 + $spine_y1) / 2}]

  set groups {}
  set band [expr {$lane_pin_span / 5}]
  set top [expr {$centre + $lane_pin_span / 2}]
  foreach slot {0 1 control 2 3} {
    if {$slot eq "control"} {
      set names [pin_names {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}]
    } else {
      set names [pin_names [list ing${slot}_*]]
    }
    lappend groups [format "left:%.3f-%.3f" [expr {$top - $band}] $top] $names
    set top [expr {$top - $band}]
  }

  set band [expr {$verdict_pin_span / 4}]
  set top [expr {$centre + $verdict_pin_span / 2}]
  foreach lane {0 1 2 3} {
    lappend groups [format "right:%.3f-%.3f" [expr {$top - $band}] $top] [pin_names [list vrd${lane}_*]]
    set top [expr {$top - $band}]
  }

  set east_end 0.0
  foreach inst [shards] {
    set east_end [expr {max($east_end, [lindex [box_um [$inst getBBox]] 2])}]
  }
  set east_end [expr {$east_end + $shard_channel}]
  lappend groups [format "top:%.3f-%.3f" $east_end [expr {[die_width] - $shard_channel}]] \
    [pin_names {tlm_* host_clk host_rst_n}]

  set placed {}
  foreach {region names} $groups {
    set_io_pin_constraint -region $region -pin_names $names
    buses_in_order $names
    set placed [concat $placed $names]
  }
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {[llength [lsort -unique $placed]] != $ports || [llength $placed] != $ports} {
    error "[llength $placed] pins in the pin groups, the block has $ports"
  }
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks
}
