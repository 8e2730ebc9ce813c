# Both resets are asynchronous at the port and enter a two-flop synchronizer
# in each domain that they reset. The zero input delay only gives the timer a
# start for the bound below.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# A reset reaches its first synchronizer stages within one clk period.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# No hold check on an asynchronous reset input.
set_false_path -hold -from [get_ports {rst_n presetn}]

# pclk and clk are asynchronous. Every path from pclk to clk is the request into
# a two-flop synchronizer or a held address or data bus that the synchronized
# request qualifies, so each is bounded to one clk period.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The same holds from clk to pclk for the acknowledge, the clk-domain reset
# state and the held read data.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
