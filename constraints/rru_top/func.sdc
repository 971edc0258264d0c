# ==========================================================================
# func.sdc -- rru_top constraints, functional mode
# ==========================================================================

set sdc_mode   func
set sdc_driver 1
source [file join [file dirname [info script]] rru_top.sdc]
