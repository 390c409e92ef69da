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
puts [format "Power grid: M5 pitch %.3f um from %.3f um, M6 pitch %.3f um" $m5_pitch $m5_offset $m6_pitch]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}
