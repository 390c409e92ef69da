read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NEW CELLS
# Highlighted, and the picture framed on them with a margin of 5 um
set file [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $file]] \n]
close $file
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "no cell $name in the layout"
  }
  set box [$inst getBBox]
  set x0 [expr { min($x0, [$box xMin]) }]
  set y0 [expr { min($y0, [$box yMin]) }]
  set x1 [expr { max($x1, [$box xMax]) }]
  set y1 [expr { max($y1, [$box yMax]) }]
  gui::select Inst $name 1 0
}
set area [list [expr { $x0 / $dbu - 5 }] [expr { $y0 / $dbu - 5 }] [expr { $x1 / $dbu + 5 }] [expr { $y1 / $dbu + 5 }]]
puts "framed on [llength $names] new cells: $area um"
save_image -area $area -resolution 0.05 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_FILE)
