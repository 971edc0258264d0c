# ==========================================================================
# flow.sdc -- rru_top constraints, place and route, scan enable free
# ==========================================================================

set sdc_mode   flow
set sdc_driver 1
source [file join [file dirname [info script]] rru_top.sdc]
