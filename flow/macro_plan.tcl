set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# A row shorter than this beside a macro gets no tap, so every strip of rows
# between a macro and the core edge is at least this wide.
set min_row 14.0

proc on_sites { length } {
  upvar site_width site_width
  expr { ceil($length / $site_width - 1e-6) * $site_width }
}

proc on_rows { length } {
  upvar row_height row_height
  expr { ceil($length / $row_height - 1e-6) * $row_height }
}

# Rows that put the macro's pins on the pin layer's tracks, so that it sits on
# the placement grid and its pins on the routing grid
set pin_layer [[[ord::get_db] getTech] findLayer M4]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step

proc pin_offset { master } {
  set offset ""
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      set box [$mterm getBBox]
      set center [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { $offset == "" || $center < $offset } {
        set offset $center
      }
    }
  }
  return $offset
}

proc on_track { y master direction } {
  upvar core_y0 core_y0 row_height row_height dbu dbu track_origin track_origin track_step track_step
  set row [expr { round(($y - $core_y0) / $row_height) }]
  for { set tries 0 } { $tries < 64 } { incr tries } {
    set candidate [expr { $core_y0 + $row * $row_height }]
    set pin [expr { round($candidate * $dbu) + [pin_offset $master] - $track_origin }]
    if { $pin % $track_step == 0 } {
      return $candidate
    }
    incr row $direction
  }
  utl::error FLW 907 "No row puts [$master getName] on the pin tracks"
}

proc index_order { a b } {
  set left [regexp -all -inline {[0-9]+} [$a getName]]
  set right [regexp -all -inline {[0-9]+} [$b getName]]
  foreach l $left r $right {
    if { $l != $r } {
      return [expr { $l < $r ? -1 : 1 }]
    }
  }
  return 0
}

# Instances of one macro in the order of the lane or slice index in their names
proc macros_of { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $name } {
      lappend found $inst
    }
  }
  if { $found == {} } {
    utl::error FLW 908 "The netlist has no $name"
  }
  lsort -command index_order $found
}

set macro_plan [dict create]
set strip_width [on_sites [expr { $min_row + $halo_x }]]

# Macros placed back to back keep a gap between them. Their widths round up to
# whole sites, which left their blockages and supply pins 10 nm apart, and M4
# wants 72 nm beside wide metal. The gap is a whole number of sites and of the
# M3, M4 and M5 track pitches (432 nm), so the second macro's pins stand on the
# tracks as they would if it abutted, and the router reaches them alike.
proc on_all_pitches { length pitches } {
  foreach pitch $pitches {
    if { abs($length / $pitch - round($length / $pitch)) > 1e-6 } {
      return 0
    }
  }
  return 1
}

set pitches [lmap layer_name {M3 M4 M5} {
  expr { double([[[[ord::get_db] getTech] findLayer $layer_name] getPitch]) / $dbu }
}]
set back_gap $site_width
while { ![on_all_pitches $back_gap $pitches] } {
  set back_gap [expr { $back_gap + $site_width }]
}

# TX FIFO
# Lanes fill rows from the south, two to a row when eight rows fit on the east
# edge. The west column faces the packer and the east column the output strip.
set fifo [macros_of fakeregfile_64x64]
set fifo_master [[lindex $fifo 0] getMaster]
set fifo_width [on_sites [expr { double([$fifo_master getWidth]) / $dbu }]]
set fifo_pitch [on_rows [expr { double([$fifo_master getHeight]) / $dbu }]]
set rows_fit [expr { int(($core_y1 - $core_y0) / $fifo_pitch) }]
set fifo_columns [expr { max(2, int(ceil([llength $fifo] / double($rows_fit)))) }]
set fifo_x1 [expr { $core_x1 - $strip_width }]
set fifo_x0 [expr { $fifo_x1 - $fifo_columns * $fifo_width - ($fifo_columns - 1) * $back_gap }]
set y [on_track $core_y0 $fifo_master 1]
set lane 0
foreach inst $fifo {
  set column [expr { $lane % $fifo_columns }]
  set orient [expr { $column == $fifo_columns - 1 ? "MY" : "R0" }]
  dict set macro_plan [$inst getName] [list [expr { $fifo_x0 + $column * ($fifo_width + $back_gap) }] $y $orient]
  incr lane
  if { $lane % $fifo_columns == 0 } {
    set y [on_track [expr { $y + $fifo_pitch }] $fifo_master 1]
  }
}
set fifo_y1 $y

# REPLAY BUFFER
# A row along the north edge from the west corner. Pairs face each other across
# a channel, and the last channel also serves the FIFO's west face. Channels
# share the free width by the number of pin faces that open onto them.
set replay [macros_of fakeram7_256x256]
set replay_master [[lindex $replay 0] getMaster]
set replay_width [on_sites [expr { double([$replay_master getWidth]) / $dbu }]]
set replay_height [expr { double([$replay_master getHeight]) / $dbu }]
set replay_y [on_track [expr { $core_y0 + floor(($core_y1 - $core_y0 - $replay_height) / $row_height) * $row_height }] \
  $replay_master -1]
set free_width [expr { $fifo_x0 - $core_x0 - [llength $replay] * $replay_width \
  - ([llength $replay] / 2 - 1) * $back_gap }]
set face_width [expr { floor($free_width / 5.0 / $site_width) * $site_width }]
set channel_width [expr { 2 * $face_width }]
if { $face_width < $halo_x } {
  utl::error FLW 901 "No room for replay channels: [format %.2f $free_width] um free"
}
set x $core_x0
set slice 0
foreach inst $replay {
  set orient [expr { $slice % 2 == 0 ? "MY" : "R0" }]
  dict set macro_plan [$inst getName] [list $x $replay_y $orient]
  set x [expr { $x + $replay_width }]
  if { $slice % 2 == 0 } {
    set x [expr { $x + $channel_width }]
  } else {
    set x [expr { $x + $back_gap }]
  }
  incr slice
}
set replay_x1 $x

# STAGING
# Two columns of four inside the ingress strip on the west edge, from the south
# corner. The west column faces the ingress strip and the east column the packer.
set staging [macros_of fakeregfile_128x64]
set staging_master [[lindex $staging 0] getMaster]
set staging_width [on_sites [expr { double([$staging_master getWidth]) / $dbu }]]
set staging_pitch [on_rows [expr { double([$staging_master getHeight]) / $dbu }]]
set staging_x0 [expr { $core_x0 + $strip_width }]
set y [on_track $core_y0 $staging_master 1]
set slice 0
foreach inst $staging {
  set column [expr { $slice % 2 }]
  dict set macro_plan [$inst getName] [list [expr { $staging_x0 + $column * ($staging_width + $back_gap) }] $y \
    [expr { $column == 0 ? "R0" : "MY" }]]
  incr slice
  if { $slice % 2 == 0 } {
    set y [on_track [expr { $y + $staging_pitch }] $staging_master 1]
  }
}
if { $y + $halo_y > $replay_y - $halo_y } {
  utl::error FLW 902 "Staging runs into the replay row"
}
