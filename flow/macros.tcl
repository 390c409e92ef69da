source [file join [file dirname [info script]] macro_plan.tcl]

dict for {name place} $macro_plan {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# PIN FACE BLOCKAGES
# Every data and control input of these memories needs about five hold buffers
# at each corner, so global placement leaves a strip in front of each pin face
# free for them. The strip takes them at the placement density along the face.
set hold_buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set buffer_area [expr { double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $dbu / $dbu }]
set buffers_per_input 5
set density $::env(PLACE_DENSITY)
dict for {name place} $macro_plan {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set inputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] != "INPUT" || [$mterm getSigType] != "SIGNAL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set tied 0
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
        set tied 1
      }
    }
    if { !$tied } {
      set face_pin $mterm
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [expr { double([$box dy]) / $dbu }]
  set width [on_sites [expr { $inputs * $buffers_per_input * $buffer_area / ($height * $density) }]]
  set pin_box [$face_pin getBBox]
  set left [expr { 2 * [$pin_box xMin] < [$master getWidth] }]
  set mirrored [expr { $orient == "MY" || $orient == "R180" }]
  set halo [expr { round($halo_x * $dbu) }]
  if { $left != $mirrored } {
    set x1 [expr { [$box xMin] - $halo }]
    set x0 [expr { max($x1 - round($width * $dbu), [$core xMin]) }]
  } else {
    set x0 [expr { [$box xMax] + $halo }]
    set x1 [expr { min($x0 + round($width * $dbu), [$core xMax]) }]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

source [file join [file dirname [info script]] regions.tcl]
