# legalization of the new cells, um
set patch_max_displacement 40

# corners timed together in the repair: setup at SS, hold at every corner
set patch_timing_corners {SS TT FF}

# setup margin of the first repair of the new logic, on placement
# estimates, ps; and how far the repaired cells may move to legal sites, um
set patch_place_setup_margin 20
set patch_repair_displacement 150

# a metal-only ECO routes its touched nets on these layers, so that the
# layers above stay as the base has them
set metal_min_layer M2
set metal_max_layer M4
