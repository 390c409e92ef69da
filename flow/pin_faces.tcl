set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PIN FACE KEEP-OUT
# The macros' signal pins are 24 nm squares at one edge, some in line with
# an M4 supply rail 24 nm further in. A via dropped from the first M5 track
# inside the edge overlaps that rail, so M5 is kept out of a 60 nm strip
# inside each pin face and the pins are reached from the tracks outside it.
set m5 [[[ord::get_db] getTech] findLayer M5]
set depth [expr { round(0.06 * $dbu) }]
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
  if { $left != $mirrored } {
    set x0 [$box xMin]
    set x1 [expr { $x0 + $depth }]
  } else {
    set x1 [$box xMax]
    set x0 [expr { $x1 - $depth }]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}
