# ----------------------------------------------------------------------
# cts_pre.tcl    Clock wire estimate ahead of the tree
# ----------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. Clock nets route on
# M5 and above, which has 19, so the tree is sized on the M5 figures.
set_wire_rc -clock -layer M5
