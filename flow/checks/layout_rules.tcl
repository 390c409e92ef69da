source [file join [file dirname [info script]] .. scan_cells.tcl]
source [file join [file dirname [info script]] pending.tcl]

# AREA THAT SIZED THE OUTLINE
# The outline was sized by die.tcl on the synthesized database, before the
# floorplan's repairs, so that hook runs again here on the synthesized database
# beside the checked one. Only one database can be open, so it is cleared,
# with the clock roots that die.tcl cached by net name.
set stage $::env(CHECK_STAGE)
if { $stage == "floorplan" } {
  read_db [file join [file dirname $::env(CHECK_DATABASE)] 1_synth.odb]
  source [file join [file dirname [info script]] .. die.tcl]
  set sized_area [expr { $cell_area + $macro_area }]
  ord::clear
  unset -nocomplain clock_root_cache
}

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set passed 0
set failed 0

proc check { name ok detail } {
  upvar passed passed failed failed
  if { $ok } {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc area_of { master } {
  upvar dbu dbu
  expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }
}

proc corners { box } {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] != "CORE_WELLTAP" } {
    lappend cells $inst
  }
}

# OUTLINE AND UTILIZATION
set ratio [expr { double([$die dy]) / [$die dx] }]
check "die height is 1.3 times its width" [expr { abs($ratio - 1.3) < 0.01 }] [format "ratio %.3f" $ratio]
if { $stage == "floorplan" } {
  set die_size [format "%.3f x %.3f" [expr { double([$die dx]) / $dbu }] [expr { double([$die dy]) / $dbu }]]
  check "outline of release 1.1, 183.546 x 238.680 um" [expr { $die_size == "183.546 x 238.680" }] "$die_size um"

  set spare_area 0.0
  foreach inst $cells {
    if { [string match spare_g* [$inst getName]] } {
      set spare_area [expr { $spare_area + [area_of [$inst getMaster]] }]
    }
  }
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  set utilization [format "%.1f" [expr { 100.0 * $sized_area / $core_area }]]
  set with_spares [format "%.1f" [expr { 100.0 * ($sized_area + $spare_area) / $core_area }]]
  puts "note: starting utilization $utilization%, $with_spares% with the spare cells"

  set verdict [pending_verdict own:layout-check:starting-utilization [expr { $sized_area <= 0.62 * $core_area }]]
  if { $verdict == "OPEN" } {
    puts "OPEN starting utilization at most 62.0%: $utilization%"
  } else {
    check "starting utilization at most 62.0%" [expr { $verdict == "PASS" }] "$utilization%"
  }
}

# MACROS
check "28 macros" [expr { [llength $macros] == 28 }] "[llength $macros] found"
set site [[lindex [$block getRows] 0] getSite]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [lsearch {R0 MY MX R180} [$inst getOrient]] < 0 } {
    lappend bad "[$inst getName] turned [$inst getOrient]"
  }
  if { ![$inst isFixed] } {
    lappend bad "[$inst getName] not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend bad "[$inst getName] outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0 } {
    lappend bad "[$inst getName] off the placement grid"
  }
  foreach other $macros {
    if { $other != $inst && [overlap [corners $box] [corners [$other getBBox]]] } {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
check "macros unturned, fixed, inside the core, on the grid and apart" [expr { $bad == {} }] [lrange $bad 0 5]

# Every pin face must open onto at least a halo of free space, to another
# macro's back or to the core edge.
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set pin_box [[[lindex [signal_pins $inst INPUT] 0] getMTerm] getBBox]
  set left [expr { 2 * [$pin_box xMin] < [$master getWidth] }]
  set mirrored [expr { [$inst getOrient] == "MY" || [$inst getOrient] == "R180" }]
  set west [expr { $left != $mirrored }]
  if { $west } {
    set front [list [expr { [$box xMin] - $halo_x }] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr { [$box xMax] + $halo_x }] [$box yMax]]
  }
  if { [lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax] } {
    lappend bad "[$inst getName] faces the core edge"
  }
  foreach other $macros {
    if { $other != $inst && [overlap $front [corners [$other getBBox]]] } {
      lappend bad "[$inst getName] faces [$other getName]"
    }
  }
}
check "macro pin faces open onto free space" [expr { $bad == {} }] [lrange $bad 0 5]

proc macros_of { name } {
  upvar macros macros
  set found {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == $name } {
      lappend found $inst
    }
  }
  return $found
}

proc lane_number { inst } {
  regexp {([0-9]+)} [$inst getName] -> lane
  return $lane
}

set lanes [macros_of fakeregfile_64x64]
set bad {}
foreach inst $lanes {
  foreach other $lanes {
    set row [expr { [lane_number $inst] / 2 }]
    set other_row [expr { [lane_number $other] / 2 }]
    set below [expr { [[$inst getBBox] yMin] < [[$other getBBox] yMin] }]
    if { $row < $other_row && !$below } {
      lappend bad "[$inst getName] is not below [$other getName]"
    }
  }
}
check "TX FIFO lanes in rows from the south" [expr { [llength $lanes] == 16 && $bad == {} }] [lrange $bad 0 3]

# KEEP-OUTS
if { $stage == "place" } {
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
    foreach cell $cells {
      if { [overlap $keep_out [corners [$cell getBBox]]] } {
        lappend bad "[$cell getName] by [$inst getName]"
      }
    }
  }
  check "no cell inside a macro halo" [expr { $bad == {} }] "[llength $bad] cells, [lrange $bad 0 3]"
}

# PINS
set sides {
  west  {mc_* core_clk}
  north {rxl_*}
  east  {pipe_* pclk}
  south {cfg_* scan_* *_rst_n}
}
set bad {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if { $expected == "" && [string match $pattern $name] } {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  set found ""
  if { [$box xMin] <= [$die xMin] } { set found west }
  if { [$box xMax] >= [$die xMax] } { set found east }
  if { [$box yMin] <= [$die yMin] } { set found south }
  if { [$box yMax] >= [$die yMax] } { set found north }
  if { $found != $expected } {
    lappend bad "$name on '$found' side, wanted '$expected'"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if { [lsearch {M4 M5} [[$shape getTechLayer] getName]] < 0 } {
        lappend bad "$name on [[$shape getTechLayer] getName]"
      }
    }
  }
}
check "ports on their sides, on M4 and M5" [expr { $bad == {} }] "[llength $bad] ports, [lrange $bad 0 3]"

set bad {}
set previous ""
for { set bit 0 } { $bit < 1024 } { incr bit } {
  set y [[[$block findBTerm "pipe_tx_data\[$bit\]"] getBBox] yMin]
  if { $previous != "" && $y <= $previous } {
    lappend bad "pipe_tx_data\[$bit\]"
  }
  set previous $y
}
check "pipe_tx_data in lane order from the south" [expr { $bad == {} }] [lrange $bad 0 3]

# ROUTING LAYERS AND GRID
# Wires shorter than a micron are the metal of via stacks, not straps.
check "signal routing from M2 to M7" \
  [expr { $::env(MIN_ROUTING_LAYER) == "M2" && $::env(MAX_ROUTING_LAYER) == "M7" }] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set bad {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    lappend bad "no $net_name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && max([$wire getDX], [$wire getDY]) >= $dbu } {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if { $layers != {M1 M2 M5 M6 M7} } {
    lappend bad "$net_name straps on $layers"
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  if { [lsort -unique $pin_layers] != {M7} } {
    lappend bad "$net_name pins on [lsort -unique $pin_layers]"
  }
  foreach inst $macros {
    if { [[$inst findITerm $net_name] getNet] != $net } {
      lappend bad "[$inst getName] $net_name unconnected"
    }
  }
}
check "grid on M1, M2, M5, M6 and M7 with its pins on M7" [expr { $bad == {} }] [lrange $bad 0 3]

# SPARE CELLS
# The expected cells come from the rule that placed them, run on this
# database's floorplan.
source [file join [file dirname [info script]] .. spare_plan.tcl]
set expected [dict get [spares::plan $block] cells]
set bad {}
dict for {name entry} $expected {
  lassign $entry kind master_name x y orient
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    lappend bad "$name missing"
    continue
  }
  if { [[$inst getMaster] getName] != $master_name } {
    lappend bad "$name resized to [[$inst getMaster] getName]"
  }
  lassign [$inst getLocation] found_x found_y
  if { $found_x != $x || $found_y != $y || [$inst getOrient] != $orient || ![$inst isFixed] } {
    lappend bad [format "%s moved to %.3f %.3f %s %s" $name [expr { double($found_x) / $dbu }] \
      [expr { double($found_y) / $dbu }] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![dict exists $expected [$inst getName]] } {
    lappend bad "[$inst getName] not in the plan"
  }
}
check "[dict size $expected] spare cells in place and size" [expr { $bad == {} }] "[llength $bad] faults, [lrange $bad 0 3]"

# A scan flop's output may drive the next element of its chain alone, through
# buffers that repair put in.
proc chain_loads { net } {
  set loads 0
  set others {}
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      incr loads
    } else {
      lappend others [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if { ([string match SDF* $master] && $pin == "SI") || ([string match DLL* $master] && $pin == "D") } {
      incr loads
    } elseif { [is_buffer $inst] && [[lindex [signal_pins $inst OUTPUT] 0] getNet] != "NULL" } {
      lassign [chain_loads [[lindex [signal_pins $inst OUTPUT] 0] getNet]] below below_others
      incr loads $below
      lappend others {*}$below_others
    } else {
      lappend others "[$inst getName]/$pin"
    }
  }
  list $loads $others
}

set bad {}
set kept {}
dict for {name entry} $expected {
  lassign $entry kind master_name x y orient group tie
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  if { $kind != "sdfh" && ![$inst isDoNotTouch] } {
    lappend kept $name
  }
  if { $kind == "tielo" } {
    set net [[$inst findITerm L] getNet]
    if { $net == "NULL" } {
      lappend bad "$name drives nothing"
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && ![dict exists $expected [[$iterm getInst] getName]] } {
        lappend bad "$name drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    continue
  }
  set tie_inst [$block findInst $tie]
  set tie_net [expr { $tie_inst == "NULL" ? "NULL" : [[$tie_inst findITerm L] getNet] }]
  set inputs [expr { $kind == "sdfh" ? [list [$inst findITerm D]] : [signal_pins $inst INPUT] }]
  foreach iterm $inputs {
    if { $tie_net == "NULL" || [$iterm getNet] != $tie_net } {
      lappend bad "$name/[[$iterm getMTerm] getName] not tied by $tie"
    }
  }
  foreach iterm [signal_pins $inst OUTPUT] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if { $kind == "sdfh" && $stage != "floorplan" } {
      if { $net == "NULL" } {
        lappend bad "$name/$pin on no scan chain"
        continue
      }
      lassign [chain_loads $net] loads others
      if { $loads != 1 || $others != {} } {
        lappend bad "$name/$pin drives [concat $others] and $loads chain elements"
      }
    } elseif { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend bad "$name/$pin connected to [$net getName]"
    }
  }
}
check "spare inputs tied low and outputs open" [expr { $bad == {} }] "[llength $bad] faults, [lrange $bad 0 3]"
check "spare gates and tie cells kept from repair" [expr { $kept == {} }] "[llength $kept] not kept, [lrange $kept 0 3]"

# SCAN CHAINS
if { $stage == "place" } {
  source [file join [file dirname [info script]] scan_trace.tcl]
}

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
