set constraints [file dirname [info script]]
set tx_period 2000

source $constraints/clocks.tcl

# TX CLOCK
# tx_clk is defined at the rate mux, where the line-rate clock tree starts. At 32 GT/s it
# is pclk_div2 passed by the slow gate.
# It is combinational, so its latency is that of pclk_div2 through the slow gate.
create_generated_clock -name tx_clk -source [get_pins u_txclk/u_divider_buffer/u_cell/Y] \
    -master_clock pclk_div2 -divide_by 1 -combinational [get_pins u_txclk/u_rate_mux/u_cell/Y]

# The fast gate is shut at 32 GT/s, so pclk is stopped at its output rather than by
# holding the mux enables constant, which would drop the gating checks on both gates.
set_sense -type clock -stop_propagation -clocks [get_clocks pclk] \
    [get_pins u_txclk/u_fast_gate/u_cell/GCLK]

# With pclk stopped there, the fast gate's output at the rate mux looks like an
# enable of tx_clk, and a timer infers a clock-gating check on it. That pin is
# a clock at 64 GT/s and idle at 32 GT/s, so the inferred check is disabled.
# The switch is covered by the gating setup and hold checks on the enables of
# both gates, timed in func_64g and func_32g, and by the bench's rate run.
set_disable_inferred_clock_gating [get_pins u_txclk/u_rate_mux/u_cell/A]

source $constraints/functional.tcl
