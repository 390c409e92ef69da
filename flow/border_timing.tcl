source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# NETS OF THE UNITS
# Nets keep their synthesized names through placement, with the instance path
# of the highest module that holds them, and the units' cells carry theirs.
# Each net driven by a cell of a unit gets the worst setup path through its
# driver: its clocks, the launch edge, the arrival at the driver, the required
# time at the endpoint and the slack, in ps. Which of them cross a border is
# read from the synthesized netlist.
set out [open $::env(BORDER_TIMING) w]
puts $out "net,driver,launch_clock,capture_clock,launch_ps,arrival_ps,required_ps,slack_ps"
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
    puts $out "$name,$driver,,,,,,"
    incr untimed
    continue
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival ""
  foreach point $points {
    if { [get_full_name [get_property $point pin]] == $driver } {
      set arrival [get_property $point arrival]
    }
  }
  set required [get_property [lindex $points end] required]
  set slack [get_property $path slack]
  set launch_clock [get_name [get_property $path startpoint_clock]]
  set capture_clock [get_name [get_property $path endpoint_clock]]
  puts $out [format "%s,%s,%s,%s,%.1f,%s,%.1f,%.1f" $name $driver $launch_clock $capture_clock \
    $launch $arrival $required $slack]
  incr timed
}
close $out
puts "unit nets: $timed timed, $untimed without a constrained path"
