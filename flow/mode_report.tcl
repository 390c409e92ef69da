source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

# MODE
# One mode and one corner a session, as sign-off times them. The stage's own
# SDC names the slow library, so the mode's SDC is read in its place.
set scene $::env(REPORT_SCENE)
set mode [string range $scene 0 [expr { [string last _ $scene] - 1 }]]
set ::clock_tree_built 1
read_sdc [file join $::env(REPORT_SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# TIMING
puts "Scene $scene"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# SCAN MODE NETS
# The timer gives a net under case analysis no slew, and sign-off checks it,
# so scan_mode is freed for a last look at the limits.
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -digits 1
report_check_types -max_slew -violators -digits 1
