# hold and setup margins of the last repair, ps, on extracted wires
set eco_setup_margin 5
set eco_hold_margin 4
