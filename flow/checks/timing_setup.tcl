source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session, because with several loaded a generated clock's
# latency mixes them.
if { [llength $::env(CORNERS)] != 1 } {
  error "load one corner, not $::env(CORNERS)"
}
set check_corner $::env(CORNERS)
set check_mode [file rootname [file tail $::env(CHECK_SDC)]]
if { ![file exists $::env(CHECK_DATABASE)] } {
  error "no database $::env(CHECK_DATABASE)"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" } {
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from [file tail $::env(CHECK_SPEF)]"
} elseif { $routed } {
  set spef $::env(RESULTS_DIR)/[file rootname [file tail $::env(CHECK_DATABASE)]]_$check_mode\_$check_corner.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# Arrival at a pin of the transitions that an edge of a clock launches:
# {rise_early rise_late fall_early fall_late}, in ps from the clock's edge,
# "" where that transition has no arrival.
proc edge_arrivals { pin clock edge } {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set clock_object [get_clocks $clock]
  set waveform [$clock_object waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr { $edge == "^" ? 0 : 1 }]]]
  set pattern "\\($clock [string map {^ \\^} $edge]\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if { ![regexp -line $pattern $text -> rise_early rise_late fall_early fall_late] } {
    return {}
  }
  set times {}
  foreach time [list $rise_early $rise_late $fall_early $fall_late] {
    lappend times [expr { [string is double -strict $time] ? $time - $edge_time : "" }]
  }
  return $times
}
