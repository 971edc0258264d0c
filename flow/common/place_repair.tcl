# ==========================================================================
# place_repair.tcl -- setup repair before detailed placement
# ==========================================================================
# The flow repairs timing only after the clock tree. Setup is repaired here
# on estimated wires with ideal clocks, so that placement closes near its
# target. Hold waits for the tree.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0 -verbose

# Supplies of the new cells
global_connect
