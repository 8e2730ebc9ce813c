# clocks
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Scan is off in functional mode, so the scan flops and clock gates take their
# functional inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/bss_top.common.sdc

# capture, west
set_input_delay {*}$clk_mean -max 380 [get_ports {cap_valid cap_i[*] cap_q[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {cap_valid cap_i[*] cap_q[*]}]

# channel samples, east
set_output_delay {*}$clk_mean -max 470 [get_ports {ch_valid ch_block_start ch_slot[*] ch_i[*] ch_q[*]}]
set_output_delay {*}$clk_mean -min 0 [get_ports {ch_valid ch_block_start ch_slot[*] ch_i[*] ch_q[*]}]

# events, north
set_input_delay {*}$clk_mean -max 420 [get_ports evt_ready]
set_input_delay {*}$clk_mean -min 0 [get_ports evt_ready]
set_output_delay {*}$clk_mean -max 420 [get_ports {evt_valid evt_data[*] evt_irq}]
set_output_delay {*}$clk_mean -min 0 [get_ports {evt_valid evt_data[*] evt_irq}]

# apb, north
set_input_delay {*}$pclk_mean -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$pclk_mean -max 4500 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_mean -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan ports, south; chain 7 holds the pclk flops
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_mean -max 470 $clk_scan_in
set_input_delay {*}$clk_mean -min 0 $clk_scan_in
set_output_delay {*}$clk_mean -max 470 $clk_scan_out
set_output_delay {*}$clk_mean -min 0 $clk_scan_out
set_input_delay {*}$pclk_mean -max 470 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_mean -max 470 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_mean -min 0 [get_ports {scan_out[7]}]

source constraints/bss_top.crossings.sdc
