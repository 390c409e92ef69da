source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# TIMING
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
report_design_area
