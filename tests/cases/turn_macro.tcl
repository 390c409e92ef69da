# Deliberate test bug: one SRAM macro of the floorplan database is turned by 90 degrees.
set database build/layout/results/asap7/fpk_top/base/2_floorplan.odb
if { [info exists ::env(FAULT_DATABASE)] } {
  set database $::env(FAULT_DATABASE)
}
read_db $database
set block [ord::get_db_block]

set turned ""
foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getInsts]] {
  if { [[$inst getMaster] isBlock] } {
    set turned $inst
    break
  }
}
if { $turned == "" } {
  error "no macro in $database"
}
# A fixed macro can't be turned, so it is released for the turn.
set status [$turned getPlacementStatus]
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setPlacementStatus $status
puts "turned [$turned getName] to [$turned getOrient]"

write_db $database.edit
file rename -force $database.edit $database
