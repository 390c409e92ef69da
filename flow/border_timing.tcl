source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BORDER_DATABASE) $::env(BORDER_SDC)

# PARASITICS AND CLOCKS
# A routed database is timed on its extracted parasitics, a placed one on the
# placement estimate. The constraints are those of synthesis, with no
# propagated clock, so every register is clocked at its ideal edge and no
# unit is handed the insertion delay or skew of the tree it will not have.
if { [info exists ::env(BORDER_SPEF)] && $::env(BORDER_SPEF) != "" } {
  read_spef $::env(BORDER_SPEF)
} else {
  estimate_parasitics -placement
}
unset_propagated_clock [all_clocks]

# LAYOUT BUFFERS
# Cells that the layout added carry the names of the step that made them.
proc added_by_layout { name } {
  regexp {(^|/)(hold|rebuffer|split|wire|max_cap|max_length|load_slew|fanout|clone|gate_clone|eco_slew|input|output)_?[0-9]+$} \
    $name
}

# NETS OF THE UNITS
# Each net driven by a cell of a unit gets the worst setup path through its
# driver: its clocks, the launch edge, the arrival at the driver, the required
# time at the endpoint and the slack, in ps, and the number of logic cells
# that the path passes before the driver (not counting its start register)
# and after it (not counting its end register or macro). Which of the nets
# cross a border is read from the synthesized netlist.
set out [open $::env(BORDER_TIMING) w]
puts $out "net,driver,launch_clock,capture_clock,launch_ps,arrival_ps,required_ps,slack_ps,cells_before,cells_after,own_before_ps,own_after_ps"
set timed 0
set untimed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if { $driver == "" || [string first / [file dirname $driver]] < 0 } {
    continue
  }
  set paths [find_timing_paths -path_delay max -through [get_pins $driver] -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts $out "$name,$driver,,,,,,,,,,"
    incr untimed
    continue
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival ""
  set cells {}
  set arrivals {}
  set driver_index -1
  foreach point $points {
    set pin_object [get_property $point pin]
    if { $pin_object == "" } {
      continue
    }
    set pin [get_full_name $pin_object]
    set cell [file dirname $pin]
    if { [lindex $cells end] != $cell } {
      lappend cells $cell
      lappend arrivals [list [get_property $point arrival] [get_property $point arrival]]
    } else {
      lset arrivals end 1 [get_property $point arrival]
    }
    if { $pin == $driver } {
      set arrival [get_property $point arrival]
      set driver_index [expr { [llength $cells] - 1 }]
    }
  }

  # Logic cells on each side, and each side's own delay. The launching side
  # has its start register and logic cells, without the wires and the buffers
  # that the layout put among them, since those mostly serve the far side's
  # fan-out, which a unit built alone buffers itself. The capturing side's
  # runs from the input of its first logic cell to the endpoint.
  set before 0
  set after 0
  set own_before [lindex $arrivals 0 1]
  set first_after ""
  for { set index 1 } { $index < [llength $cells] } { incr index } {
    if { [added_by_layout [lindex $cells $index]] } {
      continue
    }
    if { $index <= $driver_index } {
      incr before
      lassign [lindex $arrivals $index] cell_input cell_output
      set own_before [expr { $own_before + $cell_output - $cell_input }]
    } else {
      if { $first_after == "" } {
        set first_after [lindex $arrivals $index 0]
      }
      if { $index < [llength $cells] - 1 } {
        incr after
      }
    }
  }
  set end_arrival [lindex $arrivals end 1]
  set own_after [expr { $first_after == "" ? 0.0 : $end_arrival - $first_after }]
  set required [get_property [lindex $points end] required]
  set slack [get_property $path slack]
  set launch_clock [get_property $path startpoint_clock]
  set launch_clock [expr { $launch_clock == "" ? "" : [get_name $launch_clock] }]
  set capture_clock [get_property $path endpoint_clock]
  set capture_clock [expr { $capture_clock == "" ? "" : [get_name $capture_clock] }]
  puts $out [format "%s,%s,%s,%s,%.1f,%s,%.1f,%.1f,%d,%d,%.1f,%.1f" $name $driver $launch_clock $capture_clock \
    $launch $arrival $required $slack $before $after $own_before $own_after]
  incr timed
}
close $out
puts "unit nets: $timed timed, $untimed without a constrained path"
