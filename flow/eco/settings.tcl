# legalization of the new cells, um
set eco1_max_displacement 40

# corners timed together in the repair: setup at SS, hold at every corner
set eco1_timing_corners {SS TT FF}

# setup margin of the first repair of the new logic, on placement
# estimates, ps; and how far the repaired cells may move to legal sites, um
set eco1_place_setup_margin 20
set eco1_repair_displacement 150
