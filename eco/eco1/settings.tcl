# legalization of the new cells, um
set eco1_max_displacement 40

# corners timed together in the repair: setup at SS, hold at every corner
set eco1_timing_corners {SS TT FF}
