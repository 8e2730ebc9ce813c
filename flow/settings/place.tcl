# global placement
set place_density 0.45

# repairs and legalization
set max_fanout 32
set max_displacement 30
