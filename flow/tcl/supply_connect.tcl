# ----------------------------------------------------------------------
# supply_connect.tcl    Connect supply pins of cells added since the grid
# ----------------------------------------------------------------------
# Buffers from port buffering, scan stitching and repair_design are
# created after pdngen's global_connect and would stay unconnected.

global_connect
