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
# The core is that of release 1.1 (CORE_WIDTH by CORE_HEIGHT inside the margin),
# so the parent's floorplan and the abstract stay as they were. It was sized
# for the planned utilization (CORE_UTILIZATION) at the aspect ratio of the
# plan, and the utilization that this netlist gives in it is reported.
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr { $core_width + 2.0 * $margin }] \
  [expr { $core_height + 2.0 * $margin }]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set planned $::env(CORE_UTILIZATION)
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%% (planned %s%%)" \
  $cell_area $macro_area $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }] $planned]
