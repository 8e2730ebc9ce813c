# tree cells, low threshold for a short insertion delay
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_memory_buffer BUFx16f_ASAP7_75t_L

# tree targets, ps at SS
set clock_max_skew 30
set clock_max_slew 50
set clock_estimate_layer M5

# repair margins, ps
set setup_margin 10
set hold_margin 5

# buffer between a port and the logic
set port_buffer BUFx4_ASAP7_75t_R

# Memory clock branches: the level above the nearest leaf buffer at which
# each memory's branch starts, and the longest wire between its buffers, um.
# Each level is the lowest at which the memory's inputs meet hold at FF by
# 10 ps before the hold repair, while every input and output path of the
# memory keeps setup slack at SS; the clock stage prints both.
set clock_memory_levels {
    u_ctx_ram 0 u_pfb_ram 0
    u_dly_ram0 2 u_dly_ram2 2
    u_dly_ram4 3 u_dly_ram5 3 u_sym_ram 4
    u_dly_ram1 5 u_dly_ram3 5 u_prev_ram 5
}
set clock_memory_step 60
