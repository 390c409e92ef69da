# RESETS
# The resets are asserted asynchronously and released through a synchronizer in each
# domain, so they have no clock. Their delay is bounded and their hold check dropped.
set resets [get_ports {core_rst_n tx_rst_n cfg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SYNCHRONIZERS
# Each synchronizer's first stage takes a level from an unrelated clock: the TX FIFO
# Gray pointers, the flush request and acknowledge, the rate and status handshakes and
# the other side's reset. Only the synchronizers name a register stage1_q. The bound
# keeps the bits of a Gray pointer within one bound of each other, and the hold check
# is dropped because the clocks have no fixed phase.
set first_stages [get_pins -hierarchical *stage1_q*/D]
set_max_delay 1000 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# RATE LOAD
# The rate value stays still on the register port side while its request crosses to
# pclk, and is loaded two pclk edges after the request, so it is bounded like the
# synchronizers and not timed against pclk.
set rate_target [get_pins u_txclk/rate_target_q*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to $rate_target
set_false_path -hold -from [get_clocks cfg_clk] -to $rate_target

# STATUS READ
# The core holds the status word still from its acknowledge until the next request,
# also across core_rst_n, since the word has no reset, and the register port loads it
# only after the acknowledge is synchronized, so it is bounded like the synchronizers
# and not timed against cfg_clk.
set status_target [get_pins u_regs/cfg_rdata*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $status_target
set_false_path -hold -from [get_clocks core_clk] -to $status_target

# STATUS ADDRESS
# The register port holds the status address from its request until the next one,
# also across cfg_rst_n, since the address has no reset, and the core samples the
# addressed word only after the request is synchronized, so the address is bounded
# like the synchronizers.
set status_sample [get_pins u_replay/status_data_q*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to $status_sample
set_false_path -hold -from [get_clocks cfg_clk] -to $status_sample
