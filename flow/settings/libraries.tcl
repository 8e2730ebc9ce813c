# kit and platform
set platform_dir build/platform
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set vt_flavours {L R SL}

# SLVT serves setup repair alone, on the paths that need it; synthesis, the
# tree and the other repairs keep to LVT and RVT
set slvt_cells {*_ASAP7_75t_SL}

# DFFHQx4 has no scan twin, and the fractional sizes crowd the pins.
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# corners timed together from the clock tree on: setup at SS, hold at both
set timing_corners {SS FF}
