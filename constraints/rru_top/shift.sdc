# ==========================================================================
# shift.sdc -- rru_top constraints, scan shift mode
# ==========================================================================

set sdc_mode   shift
set sdc_driver 1
source [file join [file dirname [info script]] rru_top.sdc]
