# CORE CLOCK
create_clock -name core_clk -period 952 [get_ports core_clk]

# PHY CLOCK
create_clock -name pclk -period 1000 [get_ports pclk]

# The divider flop drives only its clock buffer, and the tree builder fails on a clock
# defined at a flop output, so the divided clock starts at the buffer output.
create_generated_clock -name pclk_div2 -source [get_ports pclk] -master_clock pclk -divide_by 2 \
    [get_pins u_txclk/u_divider_buffer/u_cell/Y]

# REGISTER PORT CLOCK
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
