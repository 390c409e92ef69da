proc is_latch { inst } {
  string match DLL* [[$inst getMaster] getName]
}

proc is_scan_flop { inst } {
  string match SDF* [[$inst getMaster] getName]
}

# Scan elements that a net feeds, through any buffers that repair put in
proc scan_loads { net } {
  set loads {}
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [is_scan_flop $inst] && $pin == "SI" } {
      lappend loads [list flop $inst]
    } elseif { [is_latch $inst] && $pin == "D" } {
      lappend loads [list latch $inst]
    } elseif { [is_buffer $inst] } {
      set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      if { $output != "NULL" } {
        lappend loads {*}[scan_loads $output]
      }
    }
  }
  return $loads
}

# The tree builder buffers the clock ahead of each test clock mux, and repair
# may clone a mux, so a tree is named by the clock ports that reach its root
# through buffers, clock gates and the cell that drives the root.
proc tree_of { inst } {
  global tree_key_cache
  set root [clock_root [clock_pin $inst]]
  set name [$root getName]
  if { [info exists tree_key_cache($name)] } {
    return $tree_key_cache($name)
  }
  set key {}
  foreach bterm [$root getBTerms] {
    lappend key [$bterm getName]
  }
  set driver [net_driver $root]
  if { $key == {} && $driver != "NULL" } {
    foreach iterm [signal_pins [$driver getInst] INPUT] {
      set source [clock_root $iterm]
      if { $source != "NULL" } {
        foreach bterm [$source getBTerms] {
          lappend key [$bterm getName]
        }
      }
    }
  }
  if { $key == {} } {
    set key $name
  }
  set tree_key_cache($name) [lsort -unique $key]
  return $tree_key_cache($name)
}

proc drives_from_port { net port } {
  if { $net == "NULL" } {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $port } {
      return 1
    }
  }
  set driver [net_driver $net]
  if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
    return 0
  }
  drives_from_port [[lindex [signal_pins [$driver getInst] INPUT] 0] getNet] $port
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    lappend scan_flops $inst
  }
}

set chain_count 16
set visited [dict create]
set lengths {}
set bad {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set latched 0
  set length 0
  set tail ""
  while { 1 } {
    if { $net == "NULL" } {
      lappend bad "chain $chain breaks after [llength $length] flops"
      break
    }
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend bad "chain $chain forks or ends after $length flops ([llength $loads] loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if { $kind == "port" } {
      if { $object != "scan_out\[$chain\]" } {
        lappend bad "chain $chain ends on $object"
      }
      set tail $previous
      break
    }
    if { $kind == "latch" } {
      if { $previous == "" || [tree_of $object] != [tree_of $previous] } {
        lappend bad "lockup [$object getName] not on the launching tree"
      }
      set latched 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    if { [dict exists $visited [$object getName]] } {
      lappend bad "chain $chain passes [$object getName] twice"
      break
    }
    dict set visited [$object getName] $chain
    if { $previous != "" && [tree_of $previous] != [tree_of $object] && !$latched } {
      lappend bad "chain $chain changes clock tree at [$object getName] without a lockup"
    }
    if { ![drives_from_port [[$object findITerm SE] getNet] scan_en] } {
      lappend bad "[$object getName] SE not driven from scan_en"
    }
    set previous $object
    set latched 0
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  if { $tail != "" } {
    set source [net_driver [[$tail findITerm D] getNet]]
    while { $source != "NULL" && [is_buffer [$source getInst]] } {
      set source [net_driver [[lindex [signal_pins [$source getInst] INPUT] 0] getNet]]
    }
    if { $source != "NULL" && [is_register [$source getInst]] && [tree_of [$source getInst]] != [tree_of $tail] } {
      lappend bad "chain $chain ends on the first synchronizer stage [$tail getName]"
    }
  }
}
check "16 scan chains from scan_in to scan_out" [expr { $bad == {} }] "[llength $bad] faults, [lrange $bad 0 3]"

set unchained [expr { [llength $scan_flops] - [dict size $visited] }]
check "every scan flop on a chain" [expr { $unchained == 0 && [llength $scan_flops] > 0 }] \
  "$unchained of [llength $scan_flops] left out"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check "chains balanced within one flop" [expr { $longest - $shortest <= 1 }] "$shortest to $longest flops"
puts "Scan chains: [llength $scan_flops] flops, $shortest to $longest a chain"
