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
set m5_width 0.12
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
puts [format "Power grid: M5 pitch %.3f um, M6 pitch %.3f um" $m5_pitch $m6_pitch]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}
