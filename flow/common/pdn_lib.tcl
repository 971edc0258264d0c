# ==========================================================================
# pdn_lib.tcl -- M6 strap pairs within given height ranges
# ==========================================================================

# One M6 strap pair about every 5.4 um inside each range {bottom top} (um),
# each by its own add_pdn_stripe, so that ranges left out get no strap.
proc add_m6_straps {grid ranges} {
    set block [ord::get_db_block]
    set core_bottom [expr {double([[$block getCoreArea] yMin]) / [$block getDbUnitsPerMicron]}]
    set pair_height [expr {0.288 * 2 + 0.096}]
    set count_all 0
    foreach range $ranges {
        lassign $range bottom top
        set usable [expr {$top - $bottom - 2 * 0.4 - $pair_height}]
        if {$usable < 0} continue
        set count [expr {int($usable / 5.4) + 1}]
        set step [expr {$count > 1 ? $usable / ($count - 1) : 0}]
        for {set index 0} {$index < $count} {incr index} {
            set offset [expr {$bottom + 0.4 + $index * $step - $core_bottom}]
            add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 \
                -offset [format %.3f $offset] -pitch 1000 -number_of_straps 1
            incr count_all
        }
    }
    return $count_all
}
