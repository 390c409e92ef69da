set constraints [file dirname [info script]]

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# TEST CONTROLS
# Shift puts every test mux on scan_clk, bypasses the reset synchronizers and holds
# every scan flop in shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source $constraints/environment.tcl

# TESTER PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set tester_outputs [all_outputs]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs
