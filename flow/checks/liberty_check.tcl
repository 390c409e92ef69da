set liberty_file $::env(CHECK_LIBERTY)
if { ![file exists $liberty_file] } {
  error "no timing model $liberty_file"
}
source [file join [file dirname [info script]] .. handoff load_mode.tcl]
source [file join [file dirname [info script]] pending.tcl]

# MODEL
proc values_of { text } {
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} $text] {
    lappend rows [split [string trim $row {"}] ,]
  }
  return $rows
}

proc read_model { file } {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set templates [dict create]
  set pins [dict create]
  set arcs_of [dict create]
  set pin ""
  set arc ""
  set table ""
  set template ""
  set pending ""
  foreach line $lines {
    if { $pending != "" } {
      append pending $line
      if { [string first ");" $line] >= 0 } {
        dict set arc tables $table [values_of $pending]
        set pending ""
      }
      continue
    }
    if { [regexp {^\s*lu_table_template\((\w+)\)} $line -> template] } {
      dict set templates $template {}
    } elseif { $template != "" && [regexp {^\s*(variable_[12]) : (\w+);} $line -> key value] } {
      dict set templates $template $key $value
    } elseif { $template != "" && [regexp {^\s*(index_[12])\("([^"]*)"\);} $line -> key value] } {
      dict set templates $template $key [split $value ,]
    } elseif { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
      if { $arc != "" } {
        dict lappend arcs_of $pin $arc
      }
      set arc ""
      set template ""
      set pin $name
      dict set pins $pin [dict create direction "" capacitance 0 arcs {}]
    } elseif { $pin != "" && $arc == "" && [regexp {^\s*direction : (\w+);} $line -> value] } {
      dict set pins $pin direction $value
    } elseif { $pin != "" && $arc == "" && [regexp {^\s*capacitance : ([-0-9.e]+);} $line -> value] } {
      dict set pins $pin capacitance $value
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      if { $arc != "" } {
        dict lappend arcs_of $pin $arc
      }
      set arc [dict create related "" type "" early 0 tables {}]
    } elseif { $arc != "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> value] } {
      dict set arc related $value
    } elseif { $arc != "" && [regexp {^\s*timing_type : (\w+);} $line -> value] } {
      dict set arc type $value
    } elseif { $arc != "" && [regexp {^\s*sdf_cond :} $line] } {
      dict set arc early 1
    } elseif { $arc != "" && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> table name] } {
      dict set arc template_$table $name
    } elseif { $arc != "" && $table != "" && [regexp {^\s*values\(} $line] } {
      set pending $line
      if { [string first ");" $line] >= 0 } {
        dict set arc tables $table [values_of $pending]
        set pending ""
      }
    } elseif { [regexp {^\s*(rise_transition|fall_transition)\(} $line] } {
      set table ""
    }
    if { [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> name] } {
      set table $name
    }
  }
  if { $arc != "" } {
    dict lappend arcs_of $pin $arc
  }
  if { [dict size $pins] == 0 } {
    error "no pins in $file"
  }
  dict for {pin arcs} $arcs_of {
    dict set pins $pin arcs $arcs
  }
  return [list $templates $pins]
}

proc interpolate { axis values x } {
  set count [llength $axis]
  if { $count == 1 } {
    return [lindex $values 0]
  }
  set low 0
  while { $low < $count - 2 && $x > [lindex $axis [expr { $low + 1 }]] } {
    incr low
  }
  set x0 [lindex $axis $low]
  set x1 [lindex $axis [expr { $low + 1 }]]
  set y0 [lindex $values $low]
  set y1 [lindex $values [expr { $low + 1 }]]
  return [expr { $y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0) }]
}

# Bilinear table lookup, as the timer does, with the variables given by name.
proc lookup { templates template rows variables } {
  if { $template == "scalar" } {
    return [lindex $rows 0 0]
  }
  set form [dict get $templates $template]
  set x1 [dict get $variables [dict get $form variable_1]]
  set axis1 [dict get $form index_1]
  if { ![dict exists $form variable_2] } {
    return [interpolate $axis1 [lindex $rows 0] $x1]
  }
  set x2 [dict get $variables [dict get $form variable_2]]
  set column {}
  foreach row $rows {
    lappend column [interpolate [dict get $form index_2] $row $x2]
  }
  return [interpolate $axis1 $column $x1]
}

lassign [read_model $liberty_file] templates model_pins

# CONDITIONS
set late_derates {}
set early_derates {}
set loads [dict create]
set case_ports {}
set bounded_ports {}
set clock_ports {}
set forwarded_clocks [dict create]
foreach call $::constraint_record {
  set words [dict get $call words]
  set objects {}
  set numbers {}
  foreach word $words {
    lassign $word kind value
    if { $kind == "objects" } {
      lappend objects {*}$value
    } elseif { [string is double -strict $value] } {
      lappend numbers $value
    }
  }
  set ports [lmap object $objects { expr { [lindex $object 0] == "Port" ? [lindex $object 1] : [continue] } }]
  switch [dict get $call command] {
    set_timing_derate {
      if { [llength $objects] == 0 } {
        if { {text -late} in $words } {
          lappend late_derates [lindex $numbers 0]
        } else {
          lappend early_derates [lindex $numbers 0]
        }
      }
    }
    set_load {
      foreach port $ports {
        dict set loads $port [lindex $numbers 0]
      }
    }
    set_case_analysis {
      lappend case_ports {*}$ports
    }
    set_max_delay -
    set_min_delay {
      if { {text -from} in $words } {
        lappend bounded_ports {*}$ports
      }
    }
    create_clock {
      lappend clock_ports {*}$ports
    }
    create_generated_clock {
      foreach port [lmap object [lindex $words end 1] { expr { [lindex $object 0] == "Port" ? [lindex $object 1] : [continue] } }] {
        dict set forwarded_clocks $port [lindex $words [expr { [lsearch -exact $words {text -name}] + 1 }] 1]
      }
    }
  }
}
foreach side {late early} {
  set values [lsort -unique [set ${side}_derates]]
  if { [llength $values] != 1 } {
    error "the $side cell and net derates differ ($values), so no factor stands for them on the model's delay arcs"
  }
  set ${side}_derate $values
}

proc port_slew { port } {
  set object [get_ports $port]
  return [tcl::mathfunc::max [get_property $object slew_max_rise] [get_property $object slew_max_fall]]
}

# TIMER
# Worst figure of each path group, from the paths of a report: setup and hold
# against the capturing clock at its port, and arrival after the launching
# edge at an output. Rising and falling outputs are reported apart, since the
# model's tables hold both, and a clock passed through to a port falls after
# the other edge of its source.
# Paths to an output start at register clock pins or clock ports, as the
# model's arcs from clock ports do. Otherwise an input that reaches the output
# later (core_rst_n at the ready outputs in scan_shift) hides the register path.
proc timer_figures { kind ports } {
  set side [expr { $kind in {setup late} ? "max" : "min" }]
  if { $kind in {setup hold} } {
    set selections [list [list -from [get_ports $ports]]]
  } else {
    set starts [concat [all_registers -clock_pins] [get_ports $::clock_ports]]
    set selections [list [list -from $starts -rise_to [get_ports $ports]] [list -from $starts -fall_to [get_ports $ports]]]
  }
  set text ""
  foreach selection $selections {
    with_output_to_variable report {
      report_checks {*}$selection -path_delay $side -group_path_count 2000 \
        -endpoint_path_count 1 -format full -digits 3
    }
    append text $report
  }
  set figures {}
  set exceptions 0
  set feedthroughs 0
  foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if { ![regexp -line {^\s*(\S+)\s+data arrival time} $path -> arrival] } {
      error "no data arrival in a path of $kind: [string range $path 0 200]"
    }
    set arrival_at [string first "data arrival time" $path]
    set launch [string range $path 0 $arrival_at]
    set capture [string range $path $arrival_at end]
    if { [regexp -line {input external delay} $launch] && [regexp -line {output external delay} $capture] } {
      incr feedthroughs
      continue
    }
    if { $kind in {late early} } {
      if { ![regexp -line {^\s*\S+\s+(\S+)\s+clock \S+ \((rise|fall) edge\)} $launch -> edge] } {
        error "no launching clock in a path of $kind: [string range $path 0 200]"
      }
      lappend figures [expr { $arrival - $edge }]
      continue
    }
    if { [regexp -line {^\s+\S+\s+\S+\s+(max_delay|min_delay)$} $capture] } {
      incr exceptions
      continue
    }
    if { ![regexp -line {^\s*\S+\s+(\S+)\s+[v^]\s+input external delay} $launch -> start] } {
      error "no input delay in a path of $kind: [string range $path 0 200]"
    }
    if { ![regexp -line {^\s*(\S+)\s+\S+\s+clock network delay} $capture -> network] } {
      error "no capturing clock tree in a path of $kind: [string range $path 0 200]"
    }
    if { ![regexp -line {^\s*(\S+)\s+\S+\s+library (setup|hold|recovery|removal) time} $capture -> check] } {
      error "no library check in a path of $kind: [string range $path 0 200]"
    }
    set data [expr { $arrival - $start }]
    lappend figures [expr { $kind == "setup" ? $data - $network - $check : $network - $data + $check }]
  }
  return [list $figures $exceptions $feedthroughs]
}

# GROUPS
set kinds_of_type {
  setup_rising setup setup_falling setup recovery_rising setup recovery_falling setup
  hold_rising hold hold_falling hold removal_rising hold removal_falling hold
  rising_edge delay falling_edge delay combinational delay
}
set failures 0
set compared 0
set open 0
puts "\nliberty check: $scene_mode, $scene_corner corner, [file tail $liberty_file], derates late $late_derate early $early_derate"
puts [format "%-6s %-8s %5s %10s %10s %8s  %s" group kind ports model timer diff verdict]
foreach group {mc_ rxl_ pipe_ cfg_ scan_} {
  set inputs {}
  set outputs {}
  set forwarded {}
  set left_out {}
  set through [dict create]
  foreach port [lsort [lmap object [get_ports $group*] { get_full_name $object }]] {
    if { $port in $clock_ports } {
      lappend left_out "$port (clock)"
    } elseif { $port in $case_ports } {
      lappend left_out "$port (held by case analysis)"
    } elseif { $port in $bounded_ports } {
      lappend left_out "$port (bounded by a max delay exception)"
    } elseif { ![dict exists $model_pins $port] } {
      puts "FAIL $port: not in the model"
      incr failures
    } elseif { [dict get $model_pins $port direction] == "input" } {
      lappend inputs $port
    } elseif { [dict exists $forwarded_clocks $port] } {
      lappend forwarded $port
    } else {
      lappend outputs $port
    }
  }
  foreach {kind ports} [list setup $inputs hold $inputs late $outputs early $outputs] {
    if { [llength $ports] == 0 } {
      continue
    }
    set model {}
    foreach port $ports {
      set pin [dict get $model_pins $port]
      foreach arc [dict get $pin arcs] {
        set type [dict get $arc type]
        if { ![dict exists $kinds_of_type $type] } {
          continue
        }
        set arc_kind [dict get $kinds_of_type $type]
        if { $arc_kind == "delay" && [dict get $arc related] ni $clock_ports } {
          dict lappend through $port [dict get $arc related]
          continue
        }
        if { $arc_kind == "delay" } {
          set arc_kind [expr { [dict get $arc early] ? "early" : "late" }]
        }
        if { $arc_kind != $kind } {
          continue
        }
        set clock_slew [port_slew [dict get $arc related]]
        set load [expr { ([dict exists $loads $port] ? [dict get $loads $port] : 0.0) + [dict get $pin capacitance] }]
        set variables [dict create related_pin_transition $clock_slew constrained_pin_transition [port_slew $port] \
          input_net_transition $clock_slew total_output_net_capacitance $load]
        dict for {table rows} [dict get $arc tables] {
          set value [lookup $templates [dict get $arc template_$table] $rows $variables]
          if { $kind == "late" } {
            set value [expr { $value * $late_derate }]
          } elseif { $kind == "early" } {
            set value [expr { $value * $early_derate }]
          }
          lappend model $value
        }
      }
    }
    lassign [timer_figures $kind $ports] figures exceptions feedthroughs
    set worst [expr { $kind == "early" ? "min" : "max" }]
    if { [llength $model] == 0 || [llength $figures] == 0 } {
      puts [format "%-6s %-8s %5d %10s %10s %8s  FAIL %s" $group $kind [llength $ports] \
        [expr { [llength $model] ? "" : "none" }] [expr { [llength $figures] ? "" : "none" }] "" \
        "arcs in the model and paths in the timer must both exist"]
      incr failures
      continue
    }
    set model_worst [tcl::mathfunc::$worst {*}$model]
    set timer_worst [tcl::mathfunc::$worst {*}$figures]
    set difference [expr { $model_worst - $timer_worst }]
    set verdict [pending_verdict own:liberty-check:$scene_mode-$scene_corner:$group$kind \
      [expr { abs($difference) <= max(0.5, 0.01 * abs($timer_worst)) }]]
    if { $verdict == "FAIL" } {
      incr failures
    } elseif { $verdict == "OPEN" } {
      incr open
    }
    incr compared
    puts [format "%-6s %-8s %5d %10.3f %10.3f %8.3f  %s%s" $group $kind [llength $ports] $model_worst $timer_worst \
      $difference $verdict [expr { $exceptions ? ", $exceptions paths under an exception left out" : "" }][expr { $feedthroughs ? ", $feedthroughs paths from input to output left out" : "" }]]
  }

  # Each edge of a forwarded clock against its arrival at the port, after the
  # clock's own edge. The arc is combinational where the source clock passes
  # through, and rising_edge where a register divides it.
  foreach port $forwarded {
    set clock [dict get $forwarded_clocks $port]
    set latency [clock_edge_latency $clock $port]
    set pin [dict get $model_pins $port]
    foreach kind {late early} index {1 0} {
      foreach edge {rise fall} name {rising falling} {
        set timer [lindex [dict get $latency $edge] $index]
        set model {}
        foreach arc [dict get $pin arcs] {
          if { [dict get $arc type] ni {combinational rising_edge} || [dict get $arc related] ni $clock_ports
               || [dict get $arc early] != ($kind == "early") } {
            continue
          }
          set clock_slew [port_slew [dict get $arc related]]
          set load [expr { ([dict exists $loads $port] ? [dict get $loads $port] : 0.0) + [dict get $pin capacitance] }]
          set variables [dict create input_net_transition $clock_slew total_output_net_capacitance $load]
          lappend model [expr { [lookup $templates [dict get $arc template_cell_$edge] [dict get $arc tables cell_$edge] $variables] \
            * [set ${kind}_derate] }]
        }
        if { [llength $model] == 0 } {
          puts [format "%-6s %-8s %5d %10s %10.3f %8s  FAIL (clock %s %s), no %s arc in the model" \
            $group $kind 1 none $timer "" $clock $name $kind]
          incr failures
          continue
        }
        if { [llength $model] != 1 } {
          puts "FAIL $port: [llength $model] $kind arcs in the model, not one"
          incr failures
          continue
        }
        set difference [expr { $model - $timer }]
        set verdict [expr { abs($difference) <= max(0.5, 0.01 * abs($timer)) ? "PASS" : "FAIL" }]
        if { $verdict == "FAIL" } {
          incr failures
        }
        incr compared
        puts [format "%-6s %-8s %5d %10.3f %10.3f %8.3f  %s (clock %s %s)" $group $kind 1 $model $timer $difference \
          $verdict $clock $name]
      }
    }
  }
  dict for {port related} $through {
    lappend left_out "$port (arcs from the inputs [lsort -unique $related])"
  }
  foreach port $left_out {
    puts "       left out: $port"
  }
}

# INSERTION DELAYS
# The clock tree paths at the port's slew, derated like the delay arcs.
foreach port $clock_ports {
  if { ![dict exists $model_pins $port] } {
    continue
  }
  set insertion {}
  foreach arc [dict get $model_pins $port arcs] {
    if { [dict get $arc type] in {min_clock_tree_path max_clock_tree_path} } {
      set variables [dict create input_net_transition [port_slew $port]]
      set factor [expr { [dict get $arc type] == "max_clock_tree_path" ? $late_derate : $early_derate }]
      lappend insertion [dict get $arc type] [format %.1f [expr { $factor * \
        [lookup $templates [dict get $arc template_cell_rise] [dict get $arc tables cell_rise] $variables] }]]
    }
  }
  puts "insertion $port: $insertion"
}

if { $compared == 0 } {
  puts "liberty check: FAIL $scene_mode $scene_corner, nothing compared"
} elseif { $failures > 0 } {
  puts "liberty check: FAIL $scene_mode $scene_corner, $failures misses"
} elseif { $open > 0 } {
  puts "liberty check: OPEN $scene_mode $scene_corner, [expr { $compared - $open }] figures within 1% or 0.5 ps, $open open under signoff/pending"
} else {
  puts "liberty check: PASS $scene_mode $scene_corner, $compared figures within 1% or 0.5 ps"
}
