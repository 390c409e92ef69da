# FORWARDED CLOCK
create_generated_clock -name pipe_tx_clk -source [get_pins u_txclk/u_rate_mux/u_cell/Y] \
    -master_clock tx_clk -divide_by 1 [get_ports pipe_tx_clk]

# TEST CONTROLS
# Functional modes run with every test mux on its functional clock, the reset
# synchronizers in use and no scan shift.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]

source $constraints/environment.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# WEST: DRAM CONTROLLER
set outside [at_mean_arrival core_clk]
set west_inputs [get_ports -filter "direction == input" mc_*]
set west_outputs [get_ports -filter "direction == output" mc_*]
set_input_delay {*}$outside -max 430 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 430 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# NORTH: RECEIVE LINK LAYER
set north_inputs [get_ports rxl_*]
set_input_delay {*}$outside -max 380 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# EAST: PIPE TX
# The PHY samples the lanes with the forwarded clock, so the budget counts from the
# pipe_tx_clk pin and not from the registers' clock.
set east_outputs [get_ports {pipe_tx_data* pipe_tx_start pipe_tx_rate}]
set_output_delay -clock pipe_tx_clk -max [expr {$tx_period / 2}] $east_outputs
set_output_delay -clock pipe_tx_clk -min 0 $east_outputs

# SOUTH: REGISTER PORT
set outside [at_mean_arrival cfg_clk]
set south_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set south_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max 2000 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 2000 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# SOUTH: SCAN PORTS
# In the functional modes scan_in reaches only scan inputs of flops, which
# scan_en deselects, and each chain ends on a core_clk flop, so the scan
# ports are given core_clk budgets like the west port.
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 430 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 430 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# LOCKUP LATCHES
# A lockup latch carries shift data from one clock tree to the next. Shift
# happens only in scan_shift, where every flop runs on scan_clk, so in the
# functional modes the scan input behind a lockup latch is bounded like a
# synchronizer and not timed against its own clock. Repair may put buffers
# or inverter pairs after a latch, so the bound is set on the loads behind
# them. The latches exist only after the chains are stitched.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
    set lockup_loads {}
    set nets [get_nets -of_objects $lockup_outputs]
    while {[llength $nets] > 0} {
        set next_nets {}
        foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
                lappend next_nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend lockup_loads $pin
            }
        }
        set nets $next_nets
    }
    set_max_delay 1000 -ignore_clock_latency -to $lockup_loads
    set_false_path -hold -to $lockup_loads
}

source $constraints/crossings.tcl
