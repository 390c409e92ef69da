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
