# Spare cell groups (the floorplan chapter, section Spare cells): one group
# for each square of this lattice, in um from the die's origin, that holds
# at least spare_min_rows um2 of free rows.
set spare_pitch 40.0
set spare_min_rows 100.0

# The mix of a group, as master and count. Every input is tied low through
# the group's TIELO cell and every output stays open; the TIEHI output too.
set spare_mix {
    SDFHx1_ASAP7_75t_R 2
    INVx1_ASAP7_75t_R 2
    INVx2_ASAP7_75t_R 1
    BUFx4_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 2
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 2
    OAI21x1_ASAP7_75t_R 2
    AOI22x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1
}

# Groups in the port strips also take spare_port_mix, so that a metal change
# of a port path can end in a register. At 833.3 ps such a path has no room
# for a spare gate. A strip lies beyond the halos of its memories (given as
# edge and memory) and runs from where they begin along its edge to the far
# end of the die. A group belongs to the strip that holds the centre of its
# square's free rows.
set spare_port_strips {
    north u_sym_ram
    north u_prev_ram
    east  u_prev_ram
}
set spare_port_mix {
    SDFHx1_ASAP7_75t_R 1
    BUFx4_ASAP7_75t_R 1
}

set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# the name prefix of every spare cell and net
set spare_prefix spare_

# the most sites a group's cells may lie from the centre of its square's
# rows, and the free sites kept on either side of every spare
set spare_search 300
set spare_padding 2

# what the floorplan check holds the groups to: the count that the lattice
# gives on this outline and how many of them lie in the port strips, a
# group's span, and the reach from every register to the nearest group's
# centre, in um
set spare_groups 45
set spare_port_groups 7
set spare_group_span 10.0
set spare_reach 40.0

# the revision's two tie cells of a bit lie this close after legalization,
# in um (x plus y); the placement stage then fixes them
set revision_pair_span 3.0
