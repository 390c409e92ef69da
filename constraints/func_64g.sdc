set constraints [file dirname [info script]]
set tx_period 1000

source $constraints/clocks.tcl

# TX CLOCK
# tx_clk is defined at the rate mux, where the line-rate clock tree starts. At 64 GT/s it
# is pclk passed by the fast gate.
# It is combinational, so the timer follows pclk through the fast gate and not through
# the divider flop, whose output the slow gate keeps off the mux at this rate.
create_generated_clock -name tx_clk -source [get_ports pclk] -master_clock pclk -divide_by 1 \
    -combinational [get_pins u_txclk/u_rate_mux/u_cell/Y]

# The slow gate is shut at 64 GT/s, so pclk_div2 is stopped at its output rather than by
# holding the mux enables constant, which would drop the gating checks on both gates.
set_sense -type clock -stop_propagation -clocks [get_clocks pclk_div2] \
    [get_pins u_txclk/u_slow_gate/u_cell/GCLK]

source $constraints/functional.tcl
