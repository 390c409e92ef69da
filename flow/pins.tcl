source [file join [file dirname [info script]] macro_plan.tcl]

# SIDES
set die [$block getDieArea]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]
set sides [dict create \
  west  [list M4 $core_y0 [expr { $replay_y - $halo_y }]] \
  east  [list M4 $core_y0 $fifo_y1] \
  north [list M5 $core_x0 $replay_x1] \
  south [list M5 $core_x0 $core_x1]]

# PIN ORDER
set order [dict create west {} east {} north {} south {}]
set stream [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  set side [lindex $line 0]
  foreach port [lrange $line 1 end] {
    if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last] } {
      set step [expr { $last >= $first ? 1 : -1 }]
      for { set bit $first } { $bit != $last + $step } { incr bit $step } {
        dict lappend order $side "$bus\[$bit\]"
      }
    } else {
      dict lappend order $side $port
    }
  }
}
close $stream

set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $listed [$bterm getName]] < 0 } {
    utl::error FLW 903 "Port [$bterm getName] is missing from the pin order"
  }
}

# PLACEMENT
# Pins are spread evenly over each side's span and put on the nearest track of
# the pin layer.
set tech [[ord::get_db] getTech]
foreach side {west east north south} {
  lassign [dict get $sides $side] layer_name low high
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $side == "west" || $side == "east" } {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set origin [expr { double($origin) / $dbu }]
  set step [expr { double($step) / $dbu }]
  set width [expr { double([$layer getWidth]) / $dbu }]
  set length [expr { 4 * $width }]
  set pins [dict get $order $side]
  set pitch [expr { ($high - $low) / [llength $pins] }]
  if { $pitch < 2 * $step } {
    utl::error FLW 904 "[llength $pins] pins do not fit on the $side side"
  }
  set index 0
  foreach pin $pins {
    if { [$block findBTerm $pin] == "NULL" } {
      utl::error FLW 905 "Pin order names $pin, which is not a port"
    }
    set position [expr { $low + ($index + 0.5) * $pitch }]
    set position [expr { $origin + round(($position - $origin) / $step) * $step }]
    switch $side {
      west  { set location [list [expr { $length / 2 }] $position]; set size [list $length $width] }
      east  { set location [list [expr { $die_x1 - $length / 2 }] $position]; set size [list $length $width] }
      south { set location [list $position [expr { $length / 2 }]]; set size [list $width $length] }
      north { set location [list $position [expr { $die_y1 - $length / 2 }]]; set size [list $width $length] }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size
    incr index
  }
}
