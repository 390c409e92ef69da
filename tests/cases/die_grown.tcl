# Deliberate test bug: the floorplan database's die is one row taller than release 1.1's outline.
set database build/layout/results/asap7/fpk_top/base/2_floorplan.odb
if { [info exists ::env(FAULT_DATABASE)] } {
  set database $::env(FAULT_DATABASE)
}
read_db $database
set block [ord::get_db_block]

set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMax] + $row_height }]]
puts "die grown to [[$block getDieArea] dy] in height"

write_db $database.edit
file rename -force $database.edit $database
