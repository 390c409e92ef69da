add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# Every macro column must be crossed by a whole VDD and VSS pair of M5 straps
# within the span of its M4 supply pins, so the M5 pitch is the narrowest such
# span less one pair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The line-rate FIFO macros each draw about 10 mA from the one pair that
# crosses them, and at 0.12 um that pair's M5 gave a static drop of 3.5% at
# their pins. At 0.312 um, a width of the layer's table, its resistance per
# micron is 2.6 times lower.
set m5_width 0.312
set m5_spacing 0.072
set m5_track [expr { double([[[[ord::get_db] getTech] findLayer M5] getPitch]) / $dbu }]
set pin_span ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set low ""
  set high ""
  foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if { $low == "" || [$box xMin] < $low } { set low [$box xMin] }
      if { $high == "" || [$box xMax] > $high } { set high [$box xMax] }
    }
  }
  set span [expr { double($high - $low) / $dbu }]
  if { $pin_span == "" || $span < $pin_span } {
    set pin_span $span
  }
}
set m5_pitch [expr { floor(($pin_span - 2 * $m5_width - $m5_spacing) / $m5_track) * $m5_track }]
set m6_pitch 10.752

# STRAP OFFSET
# The macros' signal pins are 24 nm squares on M4 at one edge, beside their
# M4 supply rails. An M5 strap over that edge leaves the router no way down to
# them, so the straps start where every pair keeps clear of every pin face.
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set faces {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      set left [expr { 2 * [[$mterm getBBox] xMin] < [$master getWidth] }]
      break
    }
  }
  set mirrored [expr { [$inst getOrient] == "MY" || [$inst getOrient] == "R180" }]
  set box [$inst getBBox]
  lappend faces [expr { double($left != $mirrored ? [$box xMin] : [$box xMax]) / $dbu }]
}
set pair_width [expr { 2 * $m5_width + $m5_spacing }]
set clearance 0.5
set m5_offset ""
for { set offset 0.3 } { $offset < 0.3 + $m5_pitch } { set offset [expr { $offset + $m5_track }] } {
  set clear 1
  foreach face $faces {
    set phase [expr { fmod($face - $core_x0 - $offset + 10 * $m5_pitch, $m5_pitch) }]
    if { $phase < $pair_width + $clearance || $phase > $m5_pitch - $clearance } {
      set clear 0
      break
    }
  }
  if { $clear } {
    set m5_offset $offset
    break
  }
}
if { $m5_offset == "" } {
  utl::error FLW 931 "Every M5 strap offset covers a macro pin face"
}

# M7 PINS
# The block's supply pins are M7 straps, the top signal layer, so that a parent
# grid on M8 and above lands its vias on them. Each M7 pair stands over an M5
# pair, so that the current reaches M5, and through it the macros' M4 pins,
# down one stack of vias at each M6 crossing. With the M7 pairs at the M6
# pitch instead, the macro current ran along M6 to the next M7 pair, and the
# static drop at the east FIFO macros was 3.9%. A pair of the widest M7 table
# width takes 1.28 um of each 7.44 um, where signals used 39% of the layer.
# Each M7 centre lies on the layer's track grid, as M7 routes on its grid
# only, and the M5 pitch is not a whole number of M7 tracks, so every pair is
# placed alone on the track nearest to its M5 pair.
set m7_width 0.544
set m7_spacing 0.096
set m7_tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]]
set m7_first [expr { double([lindex [$m7_tracks getGridX] 0]) / $dbu }]
set m7_track [expr { double([lindex [$m7_tracks getGridX] 1]) / $dbu - $m7_first }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set m7_offsets {}
for { set centre [expr { $core_x0 + $m5_offset }] } \
  { $centre + $m5_width + $m5_spacing + $m5_width / 2 <= $core_x1 } \
  { set centre [expr { $centre + $m5_pitch }] } {
  set middle [expr { $centre + ($m5_width + $m5_spacing) / 2 }]
  set m7_centre [expr { $middle - ($m7_width + $m7_spacing) / 2 }]
  set m7_centre [expr { $m7_first + round(($m7_centre - $m7_first) / $m7_track) * $m7_track }]
  lappend m7_offsets [expr { $m7_centre - $core_x0 }]
}
puts [format "Power grid: M5 pitch %.3f um from %.3f um, M6 pitch %.3f um, %d M7 pairs from %.3f um" \
  $m5_pitch $m5_offset $m6_pitch [llength $m7_offsets] [lindex $m7_offsets 0]]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
# Ground first, in the order of the M5 pairs below them
foreach offset $m7_offsets {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m5_pitch -offset $offset \
    -number_of_straps 1 -starts_with GROUND
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut array puts V6 cuts 34 nm apart, where the layout rules want
# 45 nm between them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACRO GRID
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}
