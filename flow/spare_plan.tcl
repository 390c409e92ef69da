namespace eval spares {
  variable pitch 20.0            ;# grid of group centres, um
  variable reach 15.0            ;# farthest row site from a group centre, um
  variable anchor_radius 2.5     ;# how far a group may leave its grid point, um
  variable cell_radius 8.0       ;# how far a cell may stand from its group centre, um
  variable suffix _ASAP7_75t_R

  # Kind, cell and count of each group, in the order that they take sites
  # around the centre. The scan flop is the twin that the scan swap uses.
  variable mix {
    sdfh SDFHx1 2
    tielo TIELOx1 1
    xor2 XOR2x1 1
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    buf BUFx2 1
    inv INVx1 2
  }

  # The groups beside the status path take two more banks each, each bank
  # with a tie cell of its own, so that no tie net has more than about 35
  # pins.
  variable status_bank {
    tielo TIELOx1 1
    ao22 AO22x1 8
    inv INVx1 2
  }
  variable status_banks 2
}

# ROWS AND KEEP-OUTS
# Rows are keyed by their y. Hard keep-outs are taps, macros with their halos
# and the regions. Strips are the soft blockages in front of the macro pin
# faces, left for hold buffers and taken only where a group has nowhere else.
proc spares::floorplan { block } {
  set dbu [$block getDbUnitsPerMicron]
  set rows [dict create]
  set site_width ""
  set row_height ""
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    lassign [$row getOrigin] x y
    set x1 [expr { $x + [$row getSiteCount] * [$row getSpacing] }]
    dict lappend rows $y [list $x $x1 [$row getOrient]]
  }

  set hard [dict create]
  set strips [dict create]
  set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
  set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if { [$master isBlock] } {
      lappend boxes [list hard [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
        [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
    } elseif { [$master getType] == "CORE_WELLTAP" || [string match ENDCAP* [$master getType]] } {
      dict lappend hard [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list hard [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr { [$blockage isSoft] ? "strip" : "hard" }] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach y [dict keys $rows] {
    foreach entry $boxes {
      lassign $entry kind x0 y0 x1 y1
      if { $y < $y1 && $y + $row_height > $y0 } {
        if { $kind == "hard" } {
          dict lappend hard $y [list $x0 $x1]
        } else {
          dict lappend strips $y [list $x0 $x1]
        }
      }
    }
  }
  dict create dbu $dbu rows $rows hard $hard strips $strips taken [dict create] \
    site_width $site_width row_height $row_height
}

# Free stretches of a row between x0 and x1, after the listed keep-outs
proc spares::free_spans { plan y x0 x1 kinds } {
  set blocked {}
  foreach kind $kinds {
    if { [dict exists $plan $kind $y] } {
      lappend blocked {*}[dict get $plan $kind $y]
    }
  }
  set spans {}
  set start $x0
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval b0 b1
    if { $b1 <= $start } {
      continue
    }
    if { $b0 >= $x1 } {
      break
    }
    if { $b0 > $start } {
      lappend spans [list $start $b0]
    }
    set start [expr { max($start, $b1) }]
  }
  if { $start < $x1 } {
    lappend spans [list $start $x1]
  }
  return $spans
}

# NEAREST FREE SITE
# The legal place nearest to (x, y) for a cell of this width, as
# {x y orient distance}, or {} if none lies within the radius. A cell never
# leaves a gap of one site beside it, which nothing but fill could take.
proc spares::nearest { plan width x y radius kinds } {
  set site [dict get $plan site_width]
  set height [dict get $plan row_height]
  set best {}
  set best_cost [expr { double($radius) }]
  set candidates {}
  dict for {row_y segments} [dict get $plan rows] {
    set dy [expr { abs($row_y + $height / 2.0 - $y) }]
    if { $dy <= $radius } {
      lappend candidates [list $dy $row_y $segments]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate dy row_y segments
    if { $dy > $best_cost } {
      break
    }
    foreach segment $segments {
      lassign $segment s0 s1 orient
      set w0 [expr { max($s0, int($x - $radius - $width)) }]
      set w1 [expr { min($s1, int($x + $radius + $width)) }]
      if { $w0 >= $w1 } {
        continue
      }
      foreach span [free_spans $plan $row_y $w0 $w1 $kinds] {
        lassign $span f0 f1
        # Spans cut by the search window are not ends of free space.
        set open_left [expr { $f0 == $w0 && $w0 > $s0 }]
        set open_right [expr { $f1 == $w1 && $w1 < $s1 }]
        set ideal [expr { $s0 + round(($x - $width / 2.0 - $s0) / $site) * $site }]
        set first [expr { $s0 + (($f0 - $s0 + $site - 1) / $site) * $site }]
        set last [expr { $s0 + (($f1 - $width - $s0) / $site) * $site }]
        foreach place [list $ideal [expr { $ideal - $site }] [expr { $ideal + $site }] $first $last] {
          if { $place < $first || $place > $last } {
            continue
          }
          if { (!$open_left && $place - $f0 == $site) || (!$open_right && $f1 - $place - $width == $site) } {
            continue
          }
          set cost [expr { hypot($place + $width / 2.0 - $x, $dy) }]
          if { $cost < $best_cost } {
            set best_cost $cost
            set best [list $place $row_y $orient $cost]
          }
        }
      }
    }
  }
  return $best
}

proc spares::take { plan_name y x0 x1 } {
  upvar $plan_name plan
  dict update plan taken taken {
    dict lappend taken $y [list $x0 $x1]
  }
}

# GROUP CENTRES
# A grid of about the pitch over the core. A grid point on a keep-out moves to
# the nearest free site within the anchor radius, or is dropped. Groups are
# then added at the row site farthest from every group until all rows lie
# within reach.
proc spares::centres { block plan } {
  variable pitch
  variable reach
  variable anchor_radius
  variable suffix
  set dbu [dict get $plan dbu]
  set height [dict get $plan row_height]
  set anchor_width [[[ord::get_db] findMaster XOR2x1$suffix] getWidth]
  set core [$block getCoreArea]
  set columns [expr { max(1, round([$core dx] / ($pitch * $dbu))) }]
  set lines [expr { max(1, round([$core dy] / ($pitch * $dbu))) }]
  set step_x [expr { double([$core dx]) / $columns }]
  set step_y [expr { double([$core dy]) / $lines }]

  set centres {}
  for { set line 0 } { $line < $lines } { incr line } {
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { [$core xMin] + ($column + 0.5) * $step_x }]
      set y [expr { [$core yMin] + ($line + 0.5) * $step_y }]
      set place [place_anchor $plan $anchor_width $x $y [expr { $anchor_radius * $dbu }]]
      if { $place != {} } {
        lappend centres $place
      }
    }
  }

  # ROW SITES WITHIN REACH
  # Every fourth row is sampled, at every micron or so.
  set samples {}
  set index 0
  set sample_step [expr { 20 * [dict get $plan site_width] }]
  foreach y [lsort -integer [dict keys [dict get $plan rows]]] {
    if { [incr index] % 4 != 0 } {
      continue
    }
    foreach segment [dict get $plan rows $y] {
      lassign $segment s0 s1
      for { set x [expr { $s0 + $sample_step / 2 }] } { $x < $s1 } { incr x $sample_step } {
        lappend samples [list $x [expr { $y + $height / 2 }]]
      }
    }
  }
  set distances {}
  foreach sample $samples {
    lassign $sample sx sy
    set nearest 1e12
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr { min($nearest, hypot($sx - $cx, $sy - $cy)) }]
    }
    lappend distances $nearest
  }
  set limit [expr { $reach * $dbu }]
  set unreachable 0
  while { 1 } {
    set farthest -1
    set far_distance $limit
    set index 0
    foreach distance $distances {
      if { $distance > $far_distance } {
        set far_distance $distance
        set farthest $index
      }
      incr index
    }
    if { $farthest < 0 } {
      break
    }
    lassign [lindex $samples $farthest] sx sy
    set place [place_anchor $plan $anchor_width $sx $sy $limit]
    if { $place == {} } {
      lset distances $farthest 0
      incr unreachable
      continue
    }
    lappend centres $place
    lassign $place cx cy
    set index 0
    foreach sample $samples distance $distances {
      lassign $sample sx sy
      lset distances $index [expr { min($distance, hypot($sx - $cx, $sy - $cy)) }]
      incr index
    }
  }
  if { $unreachable > 0 } {
    utl::warn FLW 941 "$unreachable sampled row sites lie beyond [format %.1f $reach] um of any place for a group"
  }

  # Numbered by rows of the grid from the south-west corner
  lsort -command [list apply {{step a b} {
    set a_line [expr { int([lindex $a 1] / $step) }]
    set b_line [expr { int([lindex $b 1] / $step) }]
    if { $a_line != $b_line } {
      return [expr { $a_line < $b_line ? -1 : 1 }]
    }
    expr { [lindex $a 0] < [lindex $b 0] ? -1 : ([lindex $a 0] > [lindex $b 0] ? 1 : 0) }
  }} $step_y] $centres
}

# Centre of the place a gate would take nearest to (x, y), outside the strips
# if it can be
proc spares::place_anchor { plan width x y radius } {
  set place [nearest $plan $width $x $y $radius {hard taken strips}]
  if { $place == {} } {
    set place [nearest $plan $width $x $y $radius {hard taken}]
  }
  if { $place == {} } {
    return {}
  }
  lassign $place px py
  list [expr { $px + $width / 2 }] [expr { $py + [dict get $plan row_height] / 2 }]
}

# THE PLAN
# Returns a dict of cells, name to {kind master x y orient group tie}, and of
# groups, index to {x y status}. Each bank of a group has its own tie cell,
# numbered as the bank. The status groups are those within reach of the
# south edge, from half a pitch west of the cfg_rdata pins to the first macro
# east of them. The cfg_rdata registers of u_regs and the status registers of
# u_replay, which hold the word that cfg_rdata takes, are placed along the
# south edge there, between the cfg and scan pins, but where along it varies
# from one placement to the next by some 50 um.
proc spares::plan { block } {
  variable pitch
  variable reach
  variable mix
  variable status_bank
  variable status_banks
  variable cell_radius
  variable suffix
  set plan [floorplan $block]
  set dbu [dict get $plan dbu]
  set centres [centres $block $plan]

  set pin_x {}
  foreach bterm [$block getBTerms] {
    if { [string match cfg_rdata* [$bterm getName]] } {
      set box [$bterm getBBox]
      lappend pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
  if { $pin_x == {} } {
    utl::error FLW 942 "No cfg_rdata pins to place the status groups by"
  }
  set core [$block getCoreArea]
  set half_pitch [expr { $pitch * $dbu / 2 }]
  set status_x0 [expr { [tcl::mathfunc::min {*}$pin_x] - $half_pitch }]
  set status_x1 [$core xMax]
  set status_y1 [expr { [$core yMin] + $reach * $dbu }]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] && [$box yMin] < $status_y1 && [$box xMin] > [tcl::mathfunc::max {*}$pin_x] } {
      set status_x1 [expr { min($status_x1, [$box xMin]) }]
    }
  }

  set cells [dict create]
  set groups [dict create]
  set missing {}
  set db [ord::get_db]
  set group 0
  foreach centre $centres {
    lassign $centre cx cy
    set status [expr { $cy < $status_y1 && $cx >= $status_x0 && $cx <= $status_x1 }]
    dict set groups $group [list $cx $cy $status]
    set members {}
    foreach {kind cell count} $mix {
      lappend members [list $kind $cell $count 0]
    }
    if { $status } {
      for { set bank 1 } { $bank <= $status_banks } { incr bank } {
        foreach {kind cell count} $status_bank {
          lappend members [list $kind $cell $count $bank]
        }
      }
    }
    set numbers [dict create]
    foreach member $members {
      lassign $member kind cell count bank
      set tie [expr { $kind == "tielo" ? "" : "spare_g${group}_tielo_$bank" }]
      set master [$db findMaster $cell$suffix]
      if { $master == "NULL" } {
        utl::error FLW 943 "No cell $cell$suffix for the spare groups"
      }
      set width [$master getWidth]
      for { set copy 0 } { $copy < $count } { incr copy } {
        set radius [expr { $cell_radius * $dbu }]
        set place [nearest $plan $width $cx $cy $radius {hard taken strips}]
        if { $place == {} } {
          set place [nearest $plan $width $cx $cy $radius {hard taken}]
        }
        if { $place == {} } {
          lappend missing "$kind of group $group"
          continue
        }
        lassign $place x y orient
        take plan $y $x [expr { $x + $width }]
        set number [expr { [dict exists $numbers $kind] ? [dict get $numbers $kind] : 0 }]
        dict set numbers $kind [expr { $number + 1 }]
        dict set cells spare_g${group}_${kind}_$number [list $kind $cell$suffix $x $y $orient $group $tie]
      }
    }
    incr group
  }
  if { $missing != {} } {
    utl::info FLW 944 "No room within [format %.1f $cell_radius] um for [llength $missing] spare cells: [lrange $missing 0 7]"
  }
  dict create cells $cells groups $groups
}
