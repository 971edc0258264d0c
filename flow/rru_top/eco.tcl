# ==========================================================================
# eco.tcl -- rru_top engineering change script
# ==========================================================================

utl::error FLW 90 "eco.tcl: no engineering change is defined for rru_top yet"
