source [file join [file dirname [info script]] checks timing_setup.tcl]

set block [ord::get_db_block]
set out [open $::env(HOLD_TABLE_OUT) w]
puts $out [join [list scene $check_mode $check_corner] \t]

proc is_hold { inst } {
  regexp {^hold\d+$} [lindex [split [$inst getName] /] end]
}

# Plain buffers and inverters pass a chain on, clock cells do not
proc passes_on { inst } {
  set master [[$inst getMaster] getName]
  expr { [regexp {^(BUF|INV)x} $master] && ![string match clk* [$inst getName]] }
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Hold buffers ahead of a net's loads, and the pins where the chain ends
proc follow { net } {
  set members {}
  set ends {}
  if { $net == "NULL" } {
    return [list $members $ends]
  }
  foreach bterm [$net getBTerms] {
    lappend ends "port:[$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_hold $inst] || [passes_on $inst] } {
      if { [is_hold $inst] } {
        lappend members [$inst getName]
      }
      lassign [follow [output_net $inst]] below_members below_ends
      lappend members {*}$below_members
      lappend ends {*}$below_ends
    } else {
      lappend ends [pin_name $iterm]
    }
  }
  list $members $ends
}

# A hold buffer behind another, directly or through plain buffers
proc follows_hold { inst } {
  while { 1 } {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { [is_hold $inst] } {
      return 1
    }
    if { ![passes_on $inst] } {
      return 0
    }
  }
}

# CHAINS
# A chain starts at a hold buffer that follows no other.
set chains {}
foreach inst [$block getInsts] {
  if { ![is_hold $inst] || [follows_hold $inst] } {
    continue
  }
  lassign [follow [output_net $inst]] members ends
  set members [concat [list [$inst getName]] $members]
  lappend chains [list [$inst getName] $members [lsort -unique $ends]]
}

proc quoted { name } {
  string map {[ \\[ ] \\]} $name
}

proc arc_delay { name kind } {
  set edge [get_timing_edges -from [get_pins [quoted $name]/A] -to [get_pins [quoted $name]/Y]]
  expr { ([get_property $edge delay_${kind}_rise] + [get_property $edge delay_${kind}_fall]) / 2 }
}

set ends {}
foreach chain $chains {
  lassign $chain root members chain_ends
  set early 0.0
  set late 0.0
  foreach name $members {
    set early [expr { $early + [arc_delay $name min] }]
    set late [expr { $late + [arc_delay $name max] }]
  }
  puts $out [join [list chain $root [join $members ,] [format %.2f $early] [format %.2f $late] {*}$chain_ends] \t]
  lappend ends {*}$chain_ends
}

# ENDS
# The worst hold path into each end, and the clock arrivals at its two
# registers as the timer takes them for hold (derates and pessimism in).
proc clock_pin_of { pin } {
  set inst [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
    if { [get_property $candidate is_clock] } {
      return $candidate
    }
  }
  return ""
}

proc hold_view { pin } {
  set path_end [find_timing_paths -path_delay min -to $pin]
  if { $path_end == "" } {
    return [list - - - - -]
  }
  set start [get_property $path_end startpoint]
  set launch -
  if { [get_property $start direction] != "input" } {
    set clock_pin [clock_pin_of $start]
    if { $clock_pin != "" } {
      set launch [format %.2f [get_property $clock_pin arrival_min_rise]]
    }
  }
  set capture [expr { [$path_end target_clk_path] == "NULL" ? "-" : [format %.2f [sta::time_sta_ui [$path_end target_clk_arrival]]] }]
  list [get_full_name $start] $launch $capture [format %.2f [sta::time_sta_ui [$path_end clk_skew]]] \
    [get_full_name [get_property $path_end endpoint_clock]]
}

proc slack_of { pin kind } {
  set slack [get_property $pin slack_$kind]
  expr { [string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : "-" }
}

foreach name [lsort -unique $ends] {
  if { [string match port:* $name] } {
    set pin [get_ports [quoted [string range $name 5 end]]]
  } else {
    set pin [get_pins [quoted $name]]
  }
  puts $out [join [list end $name [slack_of $pin min] [slack_of $pin max] {*}[hold_view $pin]] \t]
}

# MACRO PINS
# Every data, address and enable pin of every macro, buffered or not, and
# the setup slack through its outputs
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set pin [get_pins [quoted [pin_name $iterm]]]
    if { [$iterm isInputSignal] && ![get_property $pin is_clock] } {
      puts $out [join [list macro_in [pin_name $iterm] [slack_of $pin min] [slack_of $pin max] {*}[hold_view $pin]] \t]
    } elseif { [$iterm isOutputSignal] } {
      puts $out [join [list macro_out [pin_name $iterm] [slack_of $pin max]] \t]
    }
  }
}

# NOMINAL CLOCK ARRIVALS
# Late arrival of the rising edge without derates, as the clock tree check
# reads it, at every macro clock pin and every register clock pin.
unset_timing_derate
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [get_cells [quoted [$inst getName]]] -filter "direction == input"] {
      if { [get_property $pin is_clock] } {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }
}
foreach pin [dict values $clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { $clocks == {} } {
    continue
  }
  set clock [lindex $clocks end]
  set times [edge_arrivals $pin $clock ^]
  if { [lindex $times 1] != "" } {
    puts $out [join [list arrival [get_full_name $pin] $clock [format %.2f [lindex $times 1]]] \t]
  }
}

close $out
puts "hold table: $check_mode, $check_corner corner, [llength $chains] chains, written to $::env(HOLD_TABLE_OUT)"
