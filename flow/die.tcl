source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
set twin_of [dict create]
foreach candidate [scan_candidates] {
  dict set twin_of [[lindex $candidate 0] getName] [lindex $candidate 1]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [dict exists $twin_of [$inst getName]] } {
    set master [dict get $twin_of [$inst getName]]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# OUTLINE
# The die keeps the aspect ratio, and the core inside the margin holds cells and
# macros at the target utilization.
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set ratio $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_target [expr { ($cell_area + $macro_area) / $utilization }]
set b [expr { -2.0 * $margin * (1.0 + $ratio) }]
set c [expr { 4.0 * $margin * $margin - $core_target }]
set die_width [expr { (-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio) }]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set core_width [expr { ceil(($die_width - 2.0 * $margin) / $site_width) * $site_width }]
set core_height [expr { ceil(($ratio * $die_width - 2.0 * $margin) / $row_height) * $row_height }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr { $core_width + 2.0 * $margin }] \
  [expr { $core_height + 2.0 * $margin }]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
