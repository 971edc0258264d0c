# ==========================================================================
# eco.tcl -- rru_link engineering change script
# ==========================================================================

utl::error FLW 90 "eco.tcl: no engineering change is defined for rru_link yet"
