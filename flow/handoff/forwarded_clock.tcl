# The model writer follows no register's clock-to-output for a clock, so a
# forwarded clock that a register divides reaches its port without an arc.
# Those arcs are timed on the block here and added to the model text. The
# sweep changes the port's load and the clock pin's slew, so it must run last
# in the session.

# CLOCK SOURCES
set clock_ports [dict create]
set clock_masters [dict create]
foreach call $::constraint_record {
  set words [dict get $call words]
  set index [lsearch -exact $words {text -name}]
  set name [lindex $words [expr { $index + 1 }] 1]
  switch [dict get $call command] {
    create_clock {
      dict set clock_ports $name [lindex $words end 1 0 1]
    }
    create_generated_clock {
      set master [lindex $words [expr { [lsearch -exact $words {text -master_clock}] + 1 }] 1]
      set index [lsearch -exact $words {text -divide_by}]
      set divide [expr { $index < 0 ? 1 : [lindex $words [expr { $index + 1 }] 1] }]
      dict set clock_masters $name [list [expr { [lindex $master 0 0] == "Clock" ? [lindex $master 0 1] : $master }] $divide]
    }
  }
}

proc table_text { rows } {
  set lines [lmap row $rows { format {"%s"} [join [lmap value $row { format %.2f $value }] ,] }]
  return " values([join $lines ",\\\n "]);"
}

foreach forwarded $forwarded_clocks {
  set clock [dict get $forwarded clock]
  set port [dict get $forwarded port]
  set pin_start [string first "pin(\"$port\")" $text $cell_start]
  set pin_end [string first "\}" $text $pin_start]
  if { $pin_start < 0 || [string first "timing()" [string range $text $pin_start $pin_end]] >= 0 } {
    continue
  }

  # Root clock and division
  set root $clock
  set divide 1
  while { [dict exists $clock_masters $root] } {
    lassign [dict get $clock_masters $root] root factor
    set divide [expr { $divide * $factor }]
  }
  if { ![dict exists $clock_ports $root] } {
    error "the forwarded clock $clock starts at no port"
  }
  set source [dict get $clock_ports $root]
  if { $divide == 1 } {
    error "the model has no arc from $source to $port, and no register divides $clock"
  }

  # Axes of the model
  # The clock's slews are those of the model's other arcs from the same pin,
  # and the loads run from the port's own capacitance to its limit.
  set pattern "related_pin : \"$source\";\\s+timing_type : rising_edge;(?:\\s+sdf_cond : \"\[^\"\]*\";)?\\s+cell_rise\\((\\w+)\\)"
  if { ![regexp $pattern $text -> template] } {
    error "no clock-to-output arc from $source in the model to take the slews from"
  }
  set template_start [string first "lu_table_template($template)" $text]
  set template_text [string range $text $template_start [string first "\}" $text $template_start]]
  if { ![regexp {variable_1 : input_net_transition;.*index_1\("([^"]*)"\)} $template_text -> slew_axis] } {
    error "no slew axis in the template $template"
  }
  set slews [split $slew_axis ,]
  set pin_text [string range $text $pin_start $pin_end]
  if { ![regexp {\n\s*capacitance : ([0-9.]+);} $pin_text -> pin_capacitance]
       || ![regexp {max_capacitance : ([0-9.]+);} $pin_text -> max_capacitance] } {
    error "no capacitance or capacitance limit of $port in the model"
  }
  set loads [list $pin_capacitance]
  foreach share {32 16 8 4 2 1} {
    lappend loads [expr { $max_capacitance / $share }]
  }

  # Sweep
  # Delay arcs of the model are nominal, so the derates are taken off. Both
  # edges of the divided clock follow a rising edge of the source clock.
  unset_timing_derate
  set tables [dict create]
  foreach slew $slews {
    set_input_transition $slew [get_ports $source]
    set rows [dict create]
    foreach load $loads {
      set_load [expr { $load - $pin_capacitance }] [get_ports $port]
      set latency [clock_edge_latency $clock $port]
      foreach side {early late} index {0 1} limit {min max} {
        dict lappend rows $side,cell_rise [lindex [dict get $latency rise] $index]
        dict lappend rows $side,cell_fall [lindex [dict get $latency fall] $index]
        dict lappend rows $side,rise_transition [get_property [get_ports $port] slew_${limit}_rise]
        dict lappend rows $side,fall_transition [get_property [get_ports $port] slew_${limit}_fall]
      }
    }
    dict for {key row} $rows {
      dict lappend tables $key $row
    }
  }

  # Arcs
  # Early figures go in the group with an sdf_cond, as the writer has them.
  set template forwarded_[string map {/ _} $port]
  set arcs ""
  foreach side {early late} {
    append arcs "      timing() \{\n        related_pin : \"$source\";\n        timing_type : rising_edge;\n"
    if { $side == "early" } {
      append arcs "        sdf_cond : \"1'b1\";\n"
    }
    foreach table {cell_rise rise_transition cell_fall fall_transition} {
      append arcs "        $table\($template\) \{\n[table_text [dict get $tables $side,$table]]\n        \}\n"
    }
    append arcs "      \}\n"
  }
  set line_start [expr { [string last "\n" $text $pin_end] + 1 }]
  set text [string range $text 0 $line_start-1]$arcs[string range $text $line_start end]
  set template_lines [list "  lu_table_template($template) \{" "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" "    index_1(\"[join $slews ,]\");" \
    "    index_2(\"[join [lmap load $loads { format %.4f $load }] ,]\");" "  \}" ""]
  set line_start [expr { [string last "\n" $text $cell_start] + 1 }]
  set text [string range $text 0 $line_start-1][join $template_lines \n][string range $text $line_start end]
  set cell_start [string first "cell (\"$::env(DESIGN_NAME)\")" $text]
  set note "/* The arcs from $source to $port, through the divide-by-$divide register, are added by\
    flow/handoff/forwarded_clock.tcl from the block's timing at this corner. */"
  set text [string replace $text [string first "\n" $text] [string first "\n" $text] "\n$note\n"]

  foreach side {late early} {
    puts [format "forwarded clock %s: %s arc from %s rising, %s at slew %s and load %.2f, rise %.1f fall %.1f ps" \
      $clock $side $source $scene_corner [lindex $slews 0] [lindex $loads 0] \
      [lindex [dict get $tables $side,cell_rise] 0 0] [lindex [dict get $tables $side,cell_fall] 0 0]]
  }
}
