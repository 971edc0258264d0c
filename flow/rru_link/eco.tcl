# ==========================================================================
# eco.tcl -- rru_link setup and slew repair on the routed partition
# ==========================================================================
# Run through the flow's 'run' target on a copy of the routed partition:
# reads 6_final.odb and writes 6_1_fill.odb, from which the flow's own
# final report and GDS steps rebuild 6_final.
#
# Parasitics: with RRU_ECO_SPEF_DIR set, the round reads the sign-off
# extraction of the same database (SS.spef for the slow corner, FF.spef for
# the fast one); otherwise the flow's own 6_final.spef. The flow's
# extraction sets no via resistance, and on run s5f it showed 11 failing
# upstream input endpoints where sign-off showed 150 at -25 ps.
#
# Upstream inputs: detailed routing leaves req_data inputs short of setup
# at SS behind HB4 hold buffers, while the same paths keep about 50 ps of
# hold slack at FF. For each such endpoint the round takes a hold buffer
# off where fast-corner hold allows it, or else swaps the chain's delay
# cells for weaker ones, one at a time, until setup is met with
# RRU_ECO_SETUP_MARGIN (ps) or no swap keeps hold above RRU_ECO_HOLD_FLOOR.
#
# Slew: drivers of nets whose extracted slew breaks RRU_ECO_SLEW are sized
# up one step; where no stronger cell exists the far loads get a buffer of
# their own.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(RRU_ECO_SPEF_DIR)] && $::env(RRU_ECO_SPEF_DIR) ne ""} {
    foreach {corner file} {slow SS.spef fast FF.spef} {
        set path [file join $::env(RRU_ECO_SPEF_DIR) $file]
        if {![file exists $path]} {
            utl::error FLW 92 "eco: no sign-off extraction $path"
        }
        set divider [lindex [exec grep -m1 DIVIDER $path] 1]
        sta::set_path_divider $divider
        read_spef -corner $corner $path
        sta::set_path_divider /
    }
    utl::report "eco: parasitics of $::env(RRU_ECO_SPEF_DIR)"
} else {
    read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
    utl::report "eco: parasitics of the flow's 6_final.spef"
}
# The port budgets count from the mean clock arrival, which the SDC reads
# from the annotated tree: the parasitics come first.
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Delay of a buffer taken off, at FF; the hold slack that must stay; the
# setup slack sought at SS (ps)
set removed_delay 45.0
set hold_floor   [expr {[info exists ::env(RRU_ECO_HOLD_FLOOR)] ? $::env(RRU_ECO_HOLD_FLOOR) : 10.0}]
# With both corners loaded, the SDC's mean-arrival reference falls on
# another register than in sign-off's one-corner sessions: on run s5f
# req_data[204] read -2.6 ps here and -25.5 ps there (a reference 23 ps
# earlier). The setup margin sought covers that difference.
set setup_margin [expr {[info exists ::env(RRU_ECO_SETUP_MARGIN)] ? $::env(RRU_ECO_SETUP_MARGIN) : 30.0}]

# Pins of each signal net, to find the nets that the change touches
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]

# --------------------------------------------------------------------------
# Upstream inputs behind hold buffers
# --------------------------------------------------------------------------
# The delay cells between an endpoint and its port, nearest the endpoint
# first: the repair's hold buffers and the port's input buffer.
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

proc slack_at {side corner pin} {
    set paths [find_timing_paths -path_delay $side -corner $corner -to $pin]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Delay cells from the weakest up
set weaker_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc cell_rank {name} {
    if {[regexp {^HB([0-9])xp67} $name -> rank]} {
        return $rank
    }
    return 99
}

# Path ends are read out first: a later search invalidates them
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
# step (signoff, run s5: reset and transmit nets at up to 0.341 ns against
# 0.32 ns). The placement estimate that repair_design uses shows no miss on
# them.
proc stronger_master {master} {
    set name [$master getName]
    if {![regexp {^(.*x)([0-9]+)(.*_ASAP7_75t_[A-Z]+)$} $name -> head drive tail]} {
        return ""
    }
    set db [ord::get_db]
    foreach step {2 3 4 6 8 10 12 16} {
        if {$step <= $drive} continue
        set candidate [$db findMaster "${head}${step}${tail}"]
        if {$candidate ne "NULL"} {
            return $candidate
        }
        set candidate [$db findMaster "${head}${step}f${tail}"]
        if {$candidate ne "NULL"} {
            return $candidate
        }
    }
    return ""
}

# A pin of the timing graph by its full name, without pattern matching
proc timing_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 93 "eco: no timing pin for $name"
    }
    return $pin
}

set slew_limit [expr {[info exists ::env(RRU_ECO_SLEW)] ? $::env(RRU_ECO_SLEW) : 300.0}]
set slow_pins [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [timing_pin $iterm]
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_limit} continue
        dict lappend slow_pins [[$iterm getNet] getName] $iterm
    }
}
set changes 0
set splits {}
dict for {net_name loads} $slow_pins {
    set net [$block findNet $net_name]
    set driver ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
    }
    if {$driver eq ""} {
        utl::report "eco: $net_name has no driving cell"
        continue
    }
    set inst [$driver getInst]
    set master [stronger_master [$inst getMaster]]
    if {$master ne ""} {
        utl::report "eco: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
        lappend resize [list $inst $master]
        incr changes
        continue
    }
    lappend splits [list $net_name $loads]
}

# --------------------------------------------------------------------------
# Change and routing
# --------------------------------------------------------------------------
remove_fillers
if {[llength $chosen]} {
    remove_buffers {*}$chosen
}
if {[info exists resize]} {
    foreach entry $resize {
        lassign $entry inst master
        $inst swapMaster $master
    }
}
# A net whose driver is the strongest cell already: its loads beyond the
# limit, and those within 10 um of them, get a buffer at their centre.
set split_count 0
foreach entry $splits {
    lassign $entry net_name loads
    set net [$block findNet $net_name]
    set far {}
    foreach iterm $loads {
        lappend far [$iterm getInst]
    }
    set taken {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set near 0
        foreach other $far {
            lassign [$other getLocation] ox oy
            if {abs($x - $ox) + abs($y - $oy) <= 10000} {
                set near 1
                break
            }
        }
        if {!$near} continue
        lappend taken [timing_pin $iterm]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $taken]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    incr split_count
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net_name -load_pins $taken \
        -location $location -buffer_name eco_split_$split_count -net_name eco_split_net_$split_count
    utl::report "eco: $net_name split, $count loads on eco_split_$split_count at $location"
    incr changes
}
utl::report "eco: $changes slew changes"
if {![llength $chosen] && ![llength $swapped] && !$changes} {
    utl::error FLW 91 "eco: nothing to change"
}
detailed_placement
set touched 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
utl::report "eco: $touched nets to route again"

# The routed database keeps no guides, so global routing is run again on
# every net; detailed routing then mends the nets without wires.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
