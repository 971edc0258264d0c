# ==========================================================================
# grt_repair.tcl -- slew and capacitance repair on the global routes
# ==========================================================================

# Both levels (POST_GLOBAL_ROUTE_TCL). Routing detours left nets that
# placement repair had met at over the 0.32 ns slew limit after routing:
# at the top 0.39 to 0.48 ns (run s11: 52 pins at SS, the window's tag and
# fold registers), in the partition 0.353 ns (run p4: 62 scan-enable pins
# of the transmit pipeline behind one BUFx10 with 78 loads). Repair runs
# again on the global routes, which show the detours, before detailed
# routing, so that the ECO round is not left to mend them.
# The clock gates are held dont_touch since the tree step, and a buffer
# cannot go in front of a held gate's enable (RSZ-3006 on run s13), so the
# hold is lifted for the repair and set again after it.
estimate_parasitics -global_routing
set held_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend held_gates $inst
    }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
foreach inst $held_gates {
    $inst setDoNotTouch 1
}
source [file join [file dirname [info script]] supply_connect.tcl]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Reset trunk nets back to signals (top only: rru_top/grt_layers.tcl)
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "reset_1w2s"} {
        $net setSigType SIGNAL
    }
}
