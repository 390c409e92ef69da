# Deliberate test bug: one spare flop of a copied database leaves the tx_clk
# flops of the output strip for the ingress strip, 160 um west.
if { ![info exists ::env(FAULT_DATABASE)] } {
  error "FAULT_DATABASE must name a copy of a layout database"
}
set database $::env(FAULT_DATABASE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flop [$block findInst spare_g8_sdfh_0]
if { $flop == "NULL" } {
  error "no spare_g8_sdfh_0 in $database"
}
set kept [$flop isDoNotTouch]
set status [$flop getPlacementStatus]
$flop setDoNotTouch 0
$flop setPlacementStatus PLACED
lassign [$flop getLocation] x y
$flop setLocation [expr { $x - 160 * $dbu }] $y
$flop setPlacementStatus $status
$flop setDoNotTouch $kept
puts [format "spare_g8_sdfh_0 moved from x %.3f to %.3f um" [expr { double($x) / $dbu }] \
  [expr { double([lindex [$flop getLocation] 0]) / $dbu }]]

write_db $database.edit
file rename -force $database.edit $database
