set block [ord::get_db_block]

# MACRO TIE NETS
# Each memory has its pins on one face, so one tie cell serves all the tied
# pins of a macro. Repair would give every pin a tie cell of its own, so these
# nets are kept from it, and each tie cell is put against the middle of its
# pins' face. Detailed placement then moves it out of the halo, which has no
# rows, to the nearest site in front of the face.
set nets 0
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match TIE* [$master getName]] } {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads {}
  set macros {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
      lappend macros [$iterm getInst]
    }
  }
  set macros [lsort -unique $macros]
  if { [llength $macros] != 1 || ![[[lindex $macros 0] getMaster] isBlock] } {
    continue
  }

  set x_sum 0
  set y_sum 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  set box [[lindex $macros 0] getBBox]
  if { 2 * $x_sum < ([$box xMin] + [$box xMax]) * [llength $loads] } {
    set x [expr { [$box xMin] - [$master getWidth] }]
  } else {
    set x [expr { [$box xMax] }]
  }
  set y [expr { $y_sum / [llength $loads] - [$master getHeight] / 2 }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr nets
  incr pins [llength $loads]
}
puts "Macro tie nets kept whole: $nets, with $pins pins"
