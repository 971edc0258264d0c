# ==========================================================================
# supply_connect.tcl -- supply pins of cells added since the grid
# ==========================================================================
# Buffers and resized cells from placement and repair come without supply
# connections, which the grid's rules give them again.

global_connect
