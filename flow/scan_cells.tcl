proc scan_twin { master } {
  if { ![regexp {^DFFHQN(x[0-9]+_.*)$} [$master getName] -> suffix] } {
    return NULL
  }
  return [[ord::get_db] findMaster SDFH$suffix]
}

proc is_clock_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register { inst } {
  if { [[$inst getMaster] isBlock] } {
    return 0
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] == "CLOCK" && [$mterm getIoType] == "INPUT" } {
      return [expr { ![is_clock_gate $inst] }]
    }
  }
  return 0
}

proc signal_pins { inst direction } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      continue
    }
    if { [[$iterm getMTerm] getIoType] == $direction } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_buffer { inst } {
  if { [is_register $inst] || [is_clock_gate $inst] } {
    return 0
  }
  expr { [llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1 }
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Walks back from a clock pin through buffers, inverters and clock gates to the
# net where the tree starts: a port, a mux, a gate that joins clocks or a divider.
proc clock_root { iterm } {
  global clock_root_cache
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return NULL
  }
  set name [$net getName]
  if { [info exists clock_root_cache($name)] } {
    return $clock_root_cache($name)
  }
  set root $net
  set driver [net_driver $net]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    if { [is_buffer $inst] } {
      set root [clock_root [lindex [signal_pins $inst INPUT] 0]]
    } elseif { [is_clock_gate $inst] } {
      set root [clock_root [$inst findITerm CLK]]
    }
  }
  set clock_root_cache($name) $root
  return $root
}

proc clock_pin { inst } {
  foreach iterm [signal_pins $inst INPUT] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      return $iterm
    }
  }
  return NULL
}

proc root_is_divided { root } {
  if { $root == "NULL" } {
    return 1
  }
  set driver [net_driver $root]
  expr { $driver != "NULL" && [is_register [$driver getInst]] }
}

proc drives_clock { net depth } {
  if { $net == "NULL" || $depth > 4 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      return 1
    }
    if { [is_buffer $inst] && [drives_clock [[lindex [signal_pins $inst OUTPUT] 0] getNet] [expr { $depth + 1 }]] } {
      return 1
    }
  }
  return 0
}

# Flops that can shift on scan_clk: a scan twin exists, the clock is not divided
# on the block, and the output clocks nothing.
proc scan_candidates { } {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if { $twin == "NULL" } {
      continue
    }
    if { [root_is_divided [clock_root [clock_pin $inst]]] } {
      continue
    }
    if { [drives_clock [[$inst findITerm QN] getNet] 0] } {
      continue
    }
    lappend candidates [list $inst $twin]
  }
  return $candidates
}

# PLACEMENT CURVE
# Position of a cell along a Hilbert curve over the core, which keeps cells
# that are near on the curve near on the die.
proc hilbert { x y } {
  set d 0
  for { set s 512 } { $s > 0 } { set s [expr { $s / 2 }] } {
    set rx [expr { ($x & $s) > 0 }]
    set ry [expr { ($y & $s) > 0 }]
    incr d [expr { $s * $s * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { 1023 - $x }]
        set y [expr { 1023 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

proc curve_position { inst } {
  set core [[ord::get_db_block] getCoreArea]
  lassign [$inst getLocation] x y
  set u [expr { int(1023.0 * ($x - [$core xMin]) / [$core dx]) }]
  set v [expr { int(1023.0 * ($y - [$core yMin]) / [$core dy]) }]
  hilbert [expr { min(max($u, 0), 1023) }] [expr { min(max($v, 0), 1023) }]
}

# SCAN ENABLE TREE
# The scan-enable pins are cut into groups along the curve, each group gets a
# buffer at its centre, and the buffers are grouped again until the port can
# drive them. Placement and repair keep their hands off the tree. Returns the
# number of levels.
proc scan_enable_tree { block sinks } {
  set db [ord::get_db]
  set fanout 24
  set entries {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend entries [list [curve_position $inst] $iterm $x $y]
  }
  set tree {}
  set level 0
  while { [llength $entries] > $fanout } {
    # The lowest level drives scan-enable pins over a few microns; the levels
    # above cross the die and take a stronger buffer.
    set master [$db findMaster [expr { $level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R" }]]
    set buffers {}
    set sorted [lsort -integer -index 0 $entries]
    for { set first 0 } { $first < [llength $sorted] } { incr first $fanout } {
      set group [lrange $sorted $first [expr { $first + $fanout - 1 }]]
      set name "scan_enable_${level}_[llength $buffers]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_y]
      [$buffer findITerm Y] connect $net
      set x_sum 0
      set y_sum 0
      foreach entry $group {
        set iterm [lindex $entry 1]
        if { [$iterm getNet] != "NULL" } {
          $iterm disconnect
        }
        $iterm connect $net
        incr x_sum [lindex $entry 2]
        incr y_sum [lindex $entry 3]
      }
      $buffer setLocation [expr { $x_sum / [llength $group] }] [expr { $y_sum / [llength $group] }]
      $buffer setPlacementStatus PLACED
      lappend tree $buffer $net
      lassign [$buffer getLocation] x y
      lappend buffers [list [curve_position $buffer] [$buffer findITerm A] $x $y]
    }
    set entries $buffers
    incr level
  }
  set enable [[$block findBTerm scan_en] getNet]
  foreach entry $entries {
    set iterm [lindex $entry 1]
    if { [$iterm getNet] != "NULL" } {
      $iterm disconnect
    }
    $iterm connect $enable
  }
  foreach object $tree {
    $object setDoNotTouch 1
  }
  return $level
}

# The tree is built when the chains are stitched, before the placer has
# spread the cells; it is built again on the placed cells, so that no group
# spans the die. The old buffers and nets are removed first.
proc rebuild_scan_enable_tree { block } {
  set sinks {}
  set old_buffers {}
  set port_net [[$block findBTerm scan_en] getNet]
  foreach inst [$block getInsts] {
    if { [string match scan_enable_* [$inst getName]] } {
      lappend old_buffers $inst
    } elseif { [string match SDF* [[$inst getMaster] getName]] } {
      set se [$inst findITerm SE]
      set net [$se getNet]
      if { $net != "NULL" && ([string match scan_enable_* [$net getName]] || $net == $port_net) } {
        lappend sinks $se
      }
    }
  }
  foreach inst $old_buffers {
    $inst setDoNotTouch 0
    set net [[$inst findITerm Y] getNet]
    if { $net != "NULL" } {
      $net setDoNotTouch 0
    }
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $kept
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }
  set level [scan_enable_tree $block $sinks]
  puts "Scan enable tree built again on the placed cells: [llength $sinks] pins, $level levels"
}
