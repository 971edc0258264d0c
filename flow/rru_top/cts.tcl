# ==========================================================================
# cts.tcl -- rru_top constraints and repair after the clock tree
# ==========================================================================
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.

set ::clock_tree_built 1
read_sdc $::env(RRU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
