# Registers whose next state the patch changes only in states that the
# random patterns of eco/eco1/patch_cones.py do not reach, as the
# equivalence proof of an earlier ECO layout listed them. Each is given the
# new netlist's cone.
u_dec.u_spectrum.done
