# outline
set core_utilization 0.50
set aspect_ratio 0.5
set plan_width 384.0
set plan_height 192.0

# the outline of release 1.0, kept by later releases; empty derives it
set die_outline {375.840 187.920}

# rows and taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
set row_min_width 14.0

# macros: plan origin in um and orientation
set macro_plan {
    u_pfb_ram  0      0   MY
    u_dly_ram0 84     0   MY
    u_dly_ram1 84     108 MY
    u_dly_ram2 147    0   R0
    u_dly_ram3 147    108 R0
    u_dly_ram4 180.25 0   MY
    u_dly_ram5 180.25 108 MY
    u_ctx_ram  258.75 0   R0
    u_sym_ram  292    0   MY
    u_prev_ram 346    0   R0
}

# pins: edge, then the span along it on the plan outline in um
# the pin places of release 1.0, kept by later releases; empty places them anew
set pin_table flow/settings/pins.tsv

set pin_hor_layer M4
set pin_ver_layer M5
set pin_plan {
    cap_*   left   90     102
    ch_*    right  40     152
    apb_*   top    213.5  292
    pclk    top    213.5  292
    presetn top    213.5  292
    evt_*   top    292    380
    clk     bottom 213.5  258.75
    rst_n   bottom 213.5  258.75
    scan_*  bottom 213.5  258.75
}
