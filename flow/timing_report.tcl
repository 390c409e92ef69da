source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]

switch $::env(REPORT_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  }
}

# TIMING
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1 -format end -digits 1
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# CLOCKS
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}
report_design_area
report_cell_usage
