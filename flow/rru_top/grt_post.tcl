# ==========================================================================
# grt_post.tcl -- rru_top clock trim and timing repair on global routes
# ==========================================================================

source [file join [file dirname [info script]] .. common grt_repair.tcl]

# --------------------------------------------------------------------------
# Register tree against the partitions
# --------------------------------------------------------------------------
# The tree step sizes the register tree's delay chain on the placement
# estimate. On run s15 the extraction read the register tree 20 to 46 ps
# later than that estimate, and the partition trunk within 12 ps, so the
# routed top's registers stood 63 ps after the partitions' (604.9 against
# 542.0 ps at SS). The global routes show the same difference (module means
# of 566 to 646 ps), so the chain is cut to them here, before detailed
# routing, and subtrees more than RRU_TRIM_MARGIN (ps) late or early move
# by one threshold flavour.
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_trim.tcl]

estimate_parasitics -global_routing
set trim_target [link_register_target]
trim_report "global routes" $trim_target

set refresh {
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    global_route -start_incremental
}
global_route -start_incremental
utl::report "grt: [trim_chain $trim_target $refresh] chain buffers taken out"
global_route -end_incremental
estimate_parasitics -global_routing
trim_flavours $trim_target $::env(RRU_TRIM_MARGIN)
# Repair refuses to start after swaps of held tree cells (EST-0104, run
# s17) until the placement estimate has run once; the global-route
# estimate alone leaves the swapped nets pending (trial on run s15's
# global routes)
estimate_parasitics -placement
estimate_parasitics -global_routing
trim_report trimmed $trim_target

# --------------------------------------------------------------------------
# Hold and setup
# --------------------------------------------------------------------------
# The tree step repaired on the placement estimate (run s15: 1,161 hold
# buffers); on the routed top 2,961 egress inputs still missed hold at FF.
# Setup is repaired first, within a bound, and hold after it: in run s15's
# ECO round the setup repair's threshold swaps, made after the hold repair,
# took FF hold from +15 back to -45.6 ps.
# The repair runs outside an incremental routing session, where the
# parasitics estimate stops it (EST-0104), and the changed nets are routed
# again with the legalization after it, as in the flow's own repair.
repair_timing -setup -repair_tns 20 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10
source [file join [file dirname [info script]] .. common supply_connect.tcl]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_trim.rpt
estimate_parasitics -global_routing
trim_report repaired $trim_target
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
