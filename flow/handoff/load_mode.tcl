source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session, because with several loaded a generated clock's
# latency mixes them and the fast view gets the slow clock-to-output.
if { [llength $::env(CORNERS)] != 1 } {
  error "load one corner, not $::env(CORNERS)"
}
set scene_corner $::env(CORNERS)
set scene_mode $::env(HANDOFF_MODE)
set sdc_file [file join $::env(HANDOFF_SDC_DIR) $scene_mode.sdc]
foreach file [list $::env(HANDOFF_DATABASE) $sdc_file] {
  if { ![file exists $file] } {
    error "no file $file"
  }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)

# CONSTRAINT RECORD
# Each constraint is kept with its objects by name and with the comments above
# it in its file, from which the parent's SDC is written.
set ::constraint_record {}
set ::recorded_commands {create_clock create_generated_clock set_case_analysis set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
  set_clock_uncertainty set_load set_timing_derate set_driving_cell}

proc object_names { word } {
  set names {}
  foreach item $word {
    if { ![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] } {
      return ""
    }
    if { $type == "Clock" } {
      lappend names [list $type [get_name $item]]
    } else {
      lappend names [list $type [get_full_name $item]]
    }
  }
  return $names
}

proc comment_block { file line } {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set comments {}
  for { set index [expr { $line - 2 }] } { $index >= 0 } { incr index -1 } {
    set text [string trim [lindex $lines $index]]
    if { $text == "" } {
      break
    }
    if { [string index $text 0] == "#" } {
      set comments [linsert $comments 0 [string trim [string range $text 1 end]]]
    }
  }
  return $comments
}

proc record_call { command arguments } {
  set frame [info frame -2]
  set file ""
  set line 0
  if { [dict exists $frame file] } {
    set file [dict get $frame file]
    set line [dict get $frame line]
  } elseif { [dict exists $frame line] } {
    # The mode's own file is read without a file name in the frame.
    set file $::sdc_file
    set line [dict get $frame line]
  }
  set words {}
  set reference ""
  set index [lsearch -exact $arguments -reference_pin]
  if { $index >= 0 } {
    set reference [lindex $arguments [expr { $index + 1 }]]
  }
  foreach word $arguments {
    set names [object_names $word]
    if { $names != "" } {
      lappend words [list objects $names]
    } else {
      lappend words [list text $word]
    }
  }
  set comments [expr { $file != "" ? [comment_block $file $line] : {} }]
  lappend ::constraint_record [dict create command $command words $words \
    file [file tail $file] line $line comments $comments reference $reference]
}

foreach command $::recorded_commands {
  rename $command ::recorded_$command
  proc $command { args } [string map [list COMMAND $command] {
    record_call COMMAND $args
    # The timing model would count the driver of the clock port into every
    # arc, and the parent brings its own drivers, so none is set here.
    if { "COMMAND" == "set_driving_cell" } {
      return
    }
    uplevel 1 [list ::recorded_COMMAND {*}$args]
  }]
}

set ::clock_tree_built 1
read_sdc $sdc_file

foreach command $::recorded_commands {
  rename $command {}
  rename ::recorded_$command $command
}

set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Arrival of each edge of a clock at a port after the clock's own edge, as
# {rise {early late} fall {early late}}
proc clock_edge_latency { clock port } {
  with_output_to_variable text { report_clock_properties $clock }
  if { ![regexp -line "^$clock\\s+\\S+\\s+(\\S+)\\s+(\\S+)" $text -> rise_edge fall_edge] } {
    error "no waveform of $clock"
  }
  with_output_to_variable text { report_arrival -digits 3 [get_ports $port] }
  if { ![regexp -line "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> rise_early rise_late]
       || ![regexp -line "\\($clock v\\) r \\S+ f (\\S+):(\\S+)" $text -> fall_early fall_late] } {
    error "no rising and falling arrival of $clock at $port"
  }
  dict create rise [list [expr { $rise_early - $rise_edge }] [expr { $rise_late - $rise_edge }]] \
    fall [list [expr { $fall_early - $fall_edge }] [expr { $fall_late - $fall_edge }]]
}
