set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LINE-RATE CLOCK UNIT
# The line-rate clock unit is placed in a box beside the pclk pin, so its
# divider, gates and rate mux start the tx_clk tree at the east edge, and its
# few registers, the lockup latches they launch and the buffers that repair
# gives them stay next to it from the first placement on.
set pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set half_height [expr { round(5.0 * $dbu) }]
set region [odb::dbRegion_create $block txclk]
odb::dbBox_create $region [expr { [$core xMax] - round(10.0 * $dbu) }] [expr { $pin_y - $half_height }] \
  [$core xMax] [expr { $pin_y + $half_height }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region txclk]
foreach inst [$block getInsts] {
  if { [string match u_txclk/* [$inst getName]] } {
    $group addInst $inst
  }
}
