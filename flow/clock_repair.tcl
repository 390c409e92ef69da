set block [ord::get_db_block]

# DIVIDER AT THE ROOT
# The divider flop takes pclk from the test mux and not from a leaf of the
# tree, so the divided clock, and tx_clk at 32 GT/s, start about as early as
# the fast branch. From a leaf, pclk_div2 reached the rate mux after the next
# falling edge of pclk and failed its gating check.
set divider_clock [[$block findInst {u_txclk/divider_q$_SDFF_PP0_}] findITerm CLK]
set root_net [[[$block findInst u_txclk/u_test_mux/u_cell] findITerm Y] getNet]
$divider_clock disconnect
$divider_clock connect $root_net

# The divider's output also feeds the next flop of its scan chain, and repair
# pads no net that carries a clock, so that scan input gets a buffer of its own
# for hold repair to work on.
set divider_output [get_pins {u_txclk/divider_q$_SDFF_PP0_/QN}]
set scan_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects $divider_output]] {
  if { [string match */SI [get_full_name $pin]] } {
    lappend scan_loads $pin
  }
}
if { $scan_loads != {} } {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $scan_loads -buffer_name divider_scan \
    -net_name divider_scan
}

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

# tx_clk is traced only through the gates of the rate mux. Traced through the
# divider flop as well, its late latency counted the slow branch and came out
# a whole pclk cycle too long.
create_generated_clock -name tx_clk -combinational -source [get_ports pclk] -master_clock pclk \
  -divide_by 1 [get_pins u_txclk/u_rate_mux/u_cell/Y]
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
