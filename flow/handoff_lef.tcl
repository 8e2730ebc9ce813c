source flow/settings/libraries.tcl
source flow/libraries.tcl
read_db build/flow/final.odb

# flow/abstract_lef.py trims this to the outline and puts the supply pins on
# the feed points
write_abstract_lef -bloat_occupied_layers build/handoff/work/abstract.lef
