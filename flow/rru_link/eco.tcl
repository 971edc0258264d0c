# ==========================================================================
# eco.tcl -- rru_link setup and slew repair on the routed partition
# ==========================================================================

source [file join [file dirname [info script]] .. common eco_lib.tcl]
eco_read_design
set block [ord::get_db_block]

# Hold figures at FF (ps)
set removed_delay 45.0
set hold_floor   [expr {[info exists ::env(RRU_ECO_HOLD_FLOOR)] ? $::env(RRU_ECO_HOLD_FLOOR) : 10.0}]
# Setup margin at SS
# With both corners loaded, the SDC's mean-arrival reference falls on another
# register than in sign-off's one-corner runs (23 ps earlier on run s5f). The
# margin covers that difference.
set setup_margin [expr {[info exists ::env(RRU_ECO_SETUP_MARGIN)] ? $::env(RRU_ECO_SETUP_MARGIN) : 30.0}]

set before [net_signatures]

# --------------------------------------------------------------------------
# Upstream inputs behind hold buffers
# --------------------------------------------------------------------------
# Detailed routing leaves req_data inputs short of setup at SS behind HB4
# hold buffers, while the same paths keep about 50 ps of hold slack at FF.
# A hold buffer is taken off where FF hold allows it, or else the chain's
# delay cells are swapped one step weaker until setup is met.

# Delay cells from an endpoint back to its port, nearest first
proc delay_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match HB* [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Delay cells from the weakest up
set weaker_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc cell_rank {name} {
    if {[regexp {^HB([0-9])xp67} $name -> rank]} {
        return $rank
    }
    return 99
}

# Path ends are read out first, because a later search invalidates them.
set failing {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
        -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    if {[string first / $start] >= 0} continue
    lappend failing [list [get_property $path endpoint] [get_property $path slack]]
}
utl::report "eco: [llength $failing] port-input endpoints below $setup_margin ps of setup at SS"

set chosen {}
set swapped {}
foreach entry $failing {
    lassign $entry pin setup
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set chain [delay_chain [$inst findITerm [get_name [$pin port]]]]
    if {![llength $chain]} continue
    set hold [slack_at min fast $pin]
    if {$hold eq ""} continue
    set holds {}
    foreach buffer $chain {
        if {[string match hold* [$buffer getName]]} {
            lappend holds $buffer
        }
    }
    if {[llength $holds] && $hold - $removed_delay >= $hold_floor} {
        lappend chosen [[lindex $holds 0] getName]
        utl::report [format "eco: %s setup %.1f ps, hold %.1f ps at FF, %s off" $name $setup $hold [[lindex $holds 0] getName]]
        continue
    }
    # Swap the chain's cells one step weaker at a time while hold allows
    set done 0
    foreach buffer $chain {
        set original [$buffer getMaster]
        foreach weaker $weaker_cells {
            if {[cell_rank $weaker] >= [cell_rank [$original getName]]} break
            set master [[ord::get_db] findMaster $weaker]
            if {$master eq "NULL"} continue
            $buffer swapMaster $master
            if {[slack_at min fast $pin] >= $hold_floor} {
                lappend swapped [$buffer getName]
                utl::report [format "eco: %s %s %s to %s" $name [$buffer getName] [$original getName] $weaker]
                break
            }
            $buffer swapMaster $original
        }
        set setup_now [slack_at max slow $pin]
        if {$setup_now >= $setup_margin} {
            set done 1
            break
        }
    }
    utl::report [format "eco: %s setup %.1f -> %.1f ps, hold %.1f -> %.1f ps at FF%s" $name \
        $setup [slack_at max slow $pin] $hold [slack_at min fast $pin] [expr {$done ? "" : ", short"}]]
}
utl::report "eco: [llength $chosen] hold buffers to take off, [llength $swapped] delay cells swapped"

# --------------------------------------------------------------------------
# Slew
# --------------------------------------------------------------------------
# Drivers of nets whose extracted slew breaks the limit are sized up one
# step, because the placement estimate that repair_design uses shows no miss
# on them (up to 0.341 ns against 0.32 ns in sign-off on run s5).
set slew_limit [expr {[info exists ::env(RRU_ECO_SLEW)] ? $::env(RRU_ECO_SLEW) : 300.0}]
set slew_plan [eco_slew_plan $slew_limit]

# --------------------------------------------------------------------------
# Change and routing
# --------------------------------------------------------------------------
# Remaining setup by threshold swaps
# The margin covers the difference between the two-corner reference here and
# sign-off's.
set vt_margin [expr {[info exists ::env(RRU_ECO_VT_MARGIN)] ? $::env(RRU_ECO_VT_MARGIN) : 15.0}]
set vt_swaps [eco_vt_setup $vt_margin $hold_floor]
utl::report "eco: $vt_swaps threshold swaps"

# Register clock slew
# Sign-off holds register clock pins to 60 ps at TT, but the round loads SS
# and FF only, so it takes 70 ps at SS.
set clock_slew_limit [expr {[info exists ::env(RRU_ECO_CLOCK_SLEW)] ? $::env(RRU_ECO_CLOCK_SLEW) : 70.0}]
set clock_clones [eco_clock_clone $clock_slew_limit]
utl::report "eco: $clock_clones clock leaf clones"

# A database that needs no change is still written, so that the round ends
# on a database of its own. 'return' is an error at the top level of the
# flow's 'run' target, so the two cases are the branches of one 'if'.
set planned [expr {[llength [dict get $slew_plan resize]] + [llength [dict get $slew_plan splits]] + [llength [dict get $slew_plan halves]] + [llength [dict get $slew_plan after_driver]] + $clock_clones}]
if {![llength $chosen] && ![llength $swapped] && !$planned} {
    utl::report "eco: no wire to change, the routed database is written with $vt_swaps threshold swaps"
    # Supply pins of cells added since the last connection
    source [file join $::rru_common_dir supply_connect.tcl]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
    remove_fillers
    if {[llength $chosen]} {
        remove_buffers {*}$chosen
    }
    set changes [eco_slew_apply $slew_plan]
    utl::report "eco: $changes slew changes"
    # Every net is routed again from the new global routes unless RRU_ECO_SCOPE
    # says otherwise, because routing the touched nets alone on run p4 stopped on
    # DRT-1231 and then stood at 1,608 violations. The whole routing takes about
    # 30 minutes.
    eco_route_and_write $before [expr {[info exists ::env(RRU_ECO_SCOPE)] ? $::env(RRU_ECO_SCOPE) : "all"}]
}
