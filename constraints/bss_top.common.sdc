# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only. Their 10% for that multiplies with the
# 5% of every cell, which is the 252 ps clock-to-output of the timing budget.
set_timing_derate -early -cell_delay 0.855 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.155 [get_lib_cells */fakeram7_*]
# Their setup and hold times carry the same 10%. The timer derates a check only
# through -cell_check, the setup time by the late factor and the hold time by
# the early one, so both are above 1: each requirement grows by a tenth.
set_timing_derate -early -cell_check 1.1 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_check 1.1 [get_lib_cells */fakeram7_*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set pclk_mean [at_mean_arrival pclk]
