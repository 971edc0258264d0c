# ==========================================================================
# eco_lib.tcl -- procedures shared by the engineering change scripts
# ==========================================================================

set ::rru_common_dir [file dirname [file normalize [info script]]]

# --------------------------------------------------------------------------
# Database, parasitics and constraints
# --------------------------------------------------------------------------
# With RRU_ECO_SPEF_DIR set, the round reads the sign-off extraction of the
# same database (SS.spef and FF.spef), since the flow's own 6_final.spef has
# no via resistance.
proc eco_read_design {} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    # The round's own folder holds no final files, so the source variant's
    # database and extraction are read where they stand.
    set source_dir $::env(RRU_ECO_FROM_DIR)
    read_db $source_dir/6_final.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::env(RRU_ECO_SPEF_DIR)] && $::env(RRU_ECO_SPEF_DIR) ne ""} {
        foreach {corner file} {slow SS.spef fast FF.spef} {
            set path [file join $::env(RRU_ECO_SPEF_DIR) $file]
            if {![file exists $path]} {
                utl::error FLW 92 "eco: no sign-off extraction $path"
            }
            set divider [lindex [exec grep -m1 DIVIDER $path] 1]
            sta::set_path_divider $divider
            read_spef -corner $corner [eco_spef_names $path]
            sta::set_path_divider /
        }
        utl::report "eco: parasitics of $::env(RRU_ECO_SPEF_DIR)"
    } else {
        read_spef -corner slow $source_dir/6_final.spef
        read_spef -corner fast $source_dir/6_final.spef
        utl::report "eco: parasitics of the flow's 6_final.spef"
    }
    # The SDC takes the port budgets from the mean clock arrival of the
    # annotated tree, so the parasitics are read first.
    set ::clock_tree_built 1
    read_sdc $::env(RRU_SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Tree cells named after a gate inside a module (clkbuf_leaf_2_u_rx_fifo\/_2573_)
# appear in the sign-off extraction without the escape, and read_spef takes
# the slash for a hierarchy divider and drops the net (STA-1648). Escaped
# brackets at the top were not found either. Every instance and net whose
# name holds an escaped slash is renamed with plain characters (each of
# / [ ] . becomes _), and a copy of the extraction gets the same names.
proc eco_plain_name {name} {
    return [string map {/ __ [ _ ] _ . _} [string map [list "\\" ""] $name]]
}

proc eco_spef_names {path} {
    set block [ord::get_db_block]
    if {![info exists ::eco_renamed]} {
        set ::eco_renamed [dict create]
        foreach object [concat [$block getInsts] [$block getNets]] {
            set name [$object getName]
            if {[string first "\\/" $name] < 0} continue
            set plain [eco_plain_name $name]
            $object rename $plain
            dict set ::eco_renamed [string map [list "\\" ""] $name] $plain
        }
        utl::report "eco: [dict size $::eco_renamed] instances and nets renamed with plain characters"
    }
    if {![dict size $::eco_renamed]} {
        return $path
    }
    set copy [file join $::env(OBJECTS_DIR) eco_names_[file tail $path]]
    set in [open $path]
    set out [open $copy w]
    set fixed 0
    set in_map 0
    while {[gets $in line] >= 0} {
        if {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {$in_map && [regexp {^\*[A-Z]} $line]} {
            puts $out $line
            break
        } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name] &&
                [dict exists $::eco_renamed [string map [list "\\" ""] $name]]} {
            set line "$index [dict get $::eco_renamed [string map [list "\\" ""] $name]]"
            incr fixed
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    utl::report "eco: [file tail $path]: $fixed names renamed as in the database"
    return $copy
}

# Pin signature of each net
# The threshold flavours of a cell share one layout, so a swap between them
# leaves the net's wires as they are.
proc net_signatures {} {
    set signatures [dict create]
    set ::eco_instances [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
            lappend pins [$inst getName] $footprint [$inst getLocation] [$inst getOrient]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc slack_at {side corner pin} {
    set paths [find_timing_paths -path_delay $side -corner $corner -to $pin]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Timing pin by exact name
proc timing_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 93 "eco: no timing pin for $name"
    }
    return $pin
}

# --------------------------------------------------------------------------
# Clock delay and timing repair
# --------------------------------------------------------------------------
# Held buffer ahead of a clock pin
proc clock_pin_delay {iterm cell x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$iterm getInst]
    # The resizer inserts nothing beside a held cell, so the clocked cell and
    # the driver of its clock net are released for the insertion only.
    set released {}
    foreach other_iterm [[$iterm getNet] getITerms] {
        set other [$other_iterm getInst]
        if {($other eq $inst || [$other_iterm isOutputSignal]) && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            lappend released $other
        }
    }
    # insert_buffer makes the given name unique and returns the instance
    set result [insert_buffer -buffer_cell $cell -load_pins [list [timing_pin $iterm]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_skew -net_name eco_skew_net]
    if {[catch {sta::sta_to_db_inst $result} buffer]} {
        set buffer [$block findInst $result]
    }
    foreach other $released {
        $other setDoNotTouch 1
    }
    if {$buffer eq "NULL" || $buffer eq ""} {
        utl::error FLW 94 "eco: no buffer inserted ahead of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    $buffer setDoNotTouch 1
    return $buffer
}

# Buffers ahead of a register clock
proc register_clock_delay {inst count cell} {
    set clk [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        clock_pin_delay $clk $cell $x $y
    }
}

# Worst launch slack at SS
proc launch_slack {clock_pins} {
    set paths [find_timing_paths -path_delay max -corner slow -from $clock_pins -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Setup, then threshold swaps, then hold
# Hold keeps a margin for the difference between the resizer's estimate of
# new nets and their extraction. RRU_ECO_REPAIR=0 leaves all three out.
proc eco_repair_timing {} {
    if {[info exists ::env(RRU_ECO_REPAIR)] && !$::env(RRU_ECO_REPAIR)} {
        return
    }
    set hold_margin  [expr {[info exists ::env(RRU_ECO_HOLD_MARGIN)] ? $::env(RRU_ECO_HOLD_MARGIN) : 15.0}]
    set setup_margin [expr {[info exists ::env(RRU_ECO_SETUP_MARGIN)] ? $::env(RRU_ECO_SETUP_MARGIN) : 10.0}]
    repair_timing -setup -setup_margin $setup_margin -max_passes 10 -repair_tns 20 -verbose
    # Remaining setup by threshold swaps
    set vt_margin  [expr {[info exists ::env(RRU_ECO_VT_MARGIN)] ? $::env(RRU_ECO_VT_MARGIN) : 15.0}]
    set hold_floor [expr {[info exists ::env(RRU_ECO_HOLD_FLOOR)] ? $::env(RRU_ECO_HOLD_FLOOR) : 0.0}]
    utl::report "eco: [eco_vt_setup $vt_margin $hold_floor] threshold swaps"
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
}

# --------------------------------------------------------------------------
# Setup by threshold swaps
# --------------------------------------------------------------------------
# The threshold flavours of a cell share one layout, so a swap to a faster
# flavour changes no wire. Each round swaps the logic cells of the SS paths
# under the margin one flavour faster (RVT to LVT, LVT to SLVT), and a round
# that takes FF hold below the floor is undone. Flops, hold cells and the
# clock network stay.
proc eco_vt_setup {margin hold_floor {rounds 4}} {
    set db [ord::get_db]
    set kept 0
    set hold_paths [find_timing_paths -path_delay min -corner fast -sort_by_slack]
    set hold_before [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : 1e9}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin \
            -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} break
        set worst [get_property [lindex $paths 0] slack]
        set swaps {}
        set seen [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set cell [get_cells -of_objects $pin]
                set inst [sta::sta_to_db_inst $cell]
                if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                set master [$inst getMaster]
                set name [$master getName]
                if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock] ||
                        [regexp {^(HB|ICG|DFF|SDF|DHL|DLL)} $name]} continue
                if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
                    set faster [$db findMaster ${base}_ASAP7_75t_L]
                } elseif {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
                    set faster [$db findMaster ${base}_ASAP7_75t_SL]
                } else {
                    continue
                }
                if {$faster eq "NULL"} continue
                lappend swaps [list $inst $master]
                $inst swapMaster $faster
            }
        }
        if {![llength $swaps]} break
        set hold_paths [find_timing_paths -path_delay min -corner fast -sort_by_slack]
        set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : 1e9}]
        set after [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
        # A round may not take FF hold below the floor, nor lower it where
        # it already stood below
        if {$hold < $hold_floor && $hold < $hold_before - 0.5} {
            foreach swap $swaps {
                lassign $swap inst master
                $inst swapMaster $master
            }
            utl::report [format "eco: threshold round %d undone: %d swaps took FF hold to %.1f ps" $round [llength $swaps] $hold]
            break
        }
        set hold_before [expr {min($hold_before, $hold)}]
        incr kept [llength $swaps]
        utl::report [format "eco: threshold round %d: %d paths under %.1f ps (worst %.1f), %d cells one flavour faster, worst now %.1f ps, FF hold %.1f ps" \
            $round [llength $paths] $margin $worst [llength $swaps] $after $hold]
    }
    return $kept
}

# --------------------------------------------------------------------------
# Clock slew at the registers by a clone of the leaf driver
# --------------------------------------------------------------------------
# A leaf net whose registers stand far apart breaks the register clock slew
# limit even behind the strongest buffer (69.8 ps at TT against 60 ps on run
# p5). Its driver is cloned at the same tree level, and the clone drives the
# farther half of the loads from their centre, so that no register gains a
# stage.

# Register clock pins over a limit
proc clock_slew_pins {limit} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        lappend found [list [$inst findITerm [get_name [$pin port]]] $slew]
    }
    return $found
}

proc eco_clock_clone {limit} {
    set block [ord::get_db_block]
    set nets [dict create]
    # Keyed by name with the net itself, because findNet does not find every
    # name that getName gives (escaped slashes)
    foreach entry [clock_slew_pins $limit] {
        lassign $entry iterm slew
        set net [$iterm getNet]
        set name [$net getName]
        if {[dict exists $nets $name]} {
            set slew [expr {max($slew, [lindex [dict get $nets $name] 1])}]
        }
        dict set nets $name [list $net $slew]
    }
    set clones 0
    dict for {net_name entry} $nets {
        lassign $entry net slew
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] < 2} {
            utl::warn FLW 94 "eco: clock net $net_name at [format %.1f $slew] ps has no driver or one load, left"
            continue
        }
        set source [$driver getInst]
        lassign [$source getLocation] driver_x driver_y
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
            ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set origin [expr {$axis == 0 ? $driver_x : $driver_y}]
        set ranked {}
        foreach iterm $loads {
            set location [[$iterm getInst] getLocation]
            lappend ranked [list [expr {abs([lindex $location $axis] - $origin)}] $iterm]
        }
        set ranked [lsort -real -index 0 $ranked]
        set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
        incr clones
        # Names unused so far, since a round may run on an earlier round's
        # database
        set index $clones
        while {[$block findInst eco_clock_clone_$index] ne "NULL" || [$block findNet eco_clock_clone_net_$index] ne "NULL"} {
            incr index
        }
        set clone [odb::dbInst_create $block [$source getMaster] eco_clock_clone_$index]
        set clone_net [odb::dbNet_create $block eco_clock_clone_net_$index]
        $clone_net setSigType CLOCK
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
        $clone setPlacementStatus PLACED
        $clone setDoNotTouch [$source isDoNotTouch]
        utl::report [format "eco: clock net %s at %.1f ps: %s cloned as %s for %d of its %d loads" \
            $net_name $slew [$source getName] [$clone getName] [llength $far] [llength $loads]]
    }
    if {$clones} {
        source [file join $::rru_common_dir supply_connect.tcl]
    }
    return $clones
}

# --------------------------------------------------------------------------
# Slew
# --------------------------------------------------------------------------
# The placement estimate that repair_design uses misses some nets whose
# extracted slew breaks the limit. Their drivers are sized up one step, and
# where no stronger cell exists the far loads get a buffer of their own.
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

# Slew plan of resizes and splits
# A driver held dont_touch (the clock network) is left to the report.
proc eco_slew_plan {limit} {
    set block [ord::get_db_block]
    set slow_pins [dict create]
    set slow_drivers [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            set input [$iterm isInputSignal]
            if {!$input && ![$iterm isOutputSignal]} continue
            set pin [timing_pin $iterm]
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $limit} continue
            if {$input} {
                dict lappend slow_pins [[$iterm getNet] getName] $iterm
            } else {
                dict set slow_drivers [[$iterm getNet] getName] 1
            }
        }
    }
    # A driver over the limit is sized up even when its loads are not
    # (an output port buffer, 0.324 ns on run q3).
    dict for {net_name flag} $slow_drivers {
        if {![dict exists $slow_pins $net_name]} {
            dict set slow_pins $net_name {}
        }
    }

    # Wide nets
    # A net with more loads than RRU_ECO_SPLIT_FANOUT is split into two
    # halves, because its far-end slew comes from the wire and a stronger
    # driver barely moves it (run q3: 108 ps at the driver, 0.328 ns at
    # the loads of 124 after one size step).
    set wide_fanout [expr {[info exists ::env(RRU_ECO_SPLIT_FANOUT)] ? $::env(RRU_ECO_SPLIT_FANOUT) : 0}]
    set resize {}
    set splits {}
    set halves {}
    set after_driver {}
    dict for {net_name loads} $slow_pins {
        set net [$block findNet $net_name]
        if {$wide_fanout > 0 && [llength $loads] && [llength [$net getITerms]] > $wide_fanout + 1} {
            utl::report "eco: $net_name split in halves, [llength [$net getITerms]] pins"
            lappend halves $net_name
            continue
        }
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
        if {[$inst isDoNotTouch]} {
            utl::report "eco: $net_name is driven by [$inst getName], held, left"
            continue
        }
        set master [stronger_master [$inst getMaster]]
        if {$master ne ""} {
            utl::report "eco: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
            lappend resize [list $inst $master]
            continue
        }
        if {![llength $loads]} {
            utl::report "eco: $net_name driver [[$inst getMaster] getName] has no stronger size, buffered"
            lappend after_driver $net_name
            continue
        }
        lappend splits [list $net_name $loads]
    }
    return [dict create resize $resize splits $splits halves $halves after_driver $after_driver]
}

# Slew plan application
# Where the driver is already the strongest cell, its loads beyond the limit
# and those within 10 um of them get a buffer at their centre, or half way
# to the driver with RRU_ECO_SPLIT_MIDPOINT=1.
proc eco_slew_apply {plan} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set changes 0
    foreach entry [dict get $plan resize] {
        lassign $entry inst master
        $inst swapMaster $master
        incr changes
    }
    set split_count 0
    set midpoint [expr {[info exists ::env(RRU_ECO_SPLIT_MIDPOINT)] && $::env(RRU_ECO_SPLIT_MIDPOINT)}]
    foreach entry [dict get $plan splits] {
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
        set cx [expr {$sum_x / $count}]
        set cy [expr {$sum_y / $count}]
        set cell BUFx12f_ASAP7_75t_R
        if {$midpoint} {
            # Half way from the driver pin to the loads, because a buffer at the loads
            # left the whole wire on the driver, and its input was as slow as the loads
            # had been (0.437 ns on round s17e).
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] found dx dy
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] dx dy
                }
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    # At a partition output the buffer goes at the pin with a small input,
                    # because the partition's driver is weak (0.646 ns on ring_out, round s17f).
                    set cx $dx
                    set cy $dy
                    set cell BUFx4f_ASAP7_75t_R
                } else {
                    set cx [expr {($cx + $dx) / 2.0}]
                    set cy [expr {($cy + $dy) / 2.0}]
                }
                break
            }
        }
        set location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
        incr split_count
        insert_buffer -buffer_cell $cell -net $net_name -load_pins $taken \
            -location $location -buffer_name eco_split_$split_count -net_name eco_split_net_$split_count
        utl::report "eco: $net_name split, $count loads on eco_split_$split_count at $location"
        incr changes
    }

    # A buffer behind a weak driver, such as a hold cell at an output port
    set after_driver [expr {[dict exists $plan after_driver] ? [dict get $plan after_driver] : {}}]
    foreach net_name $after_driver {
        set net [$block findNet $net_name]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            break
        }
        incr split_count
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net_name \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_split_$split_count -net_name eco_split_net_$split_count
        utl::report "eco: $net_name buffered behind its driver on eco_split_$split_count"
        incr changes
    }

    # Halves along the longer side of the loads' box, each on a buffer at
    # its centre
    set halves [expr {[dict exists $plan halves] ? [dict get $plan halves] : {}}]
    foreach net_name $halves {
        set net [$block findNet $net_name]
        set bbox [$net getTermBBox]
        set axis [expr {[$bbox dx] >= [$bbox dy] ? 0 : 1}]
        set placed {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set location [[$iterm getInst] getLocation]
            lappend placed [list [lindex $location $axis] $iterm $location]
        }
        set placed [lsort -real -index 0 $placed]
        set middle [expr {[llength $placed] / 2}]
        foreach group [list [lrange $placed 0 [expr {$middle - 1}]] [lrange $placed $middle end]] {
            set taken {}
            set sum_x 0.0
            set sum_y 0.0
            foreach entry $group {
                lassign [lindex $entry 2] x y
                lappend taken [timing_pin [lindex $entry 1]]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set count [llength $taken]
            set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
            incr split_count
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net_name -load_pins $taken \
                -location $location -buffer_name eco_split_$split_count -net_name eco_split_net_$split_count
            utl::report "eco: $net_name half, $count loads on eco_split_$split_count at $location"
            incr changes
        }
    }
    return $changes
}

# --------------------------------------------------------------------------
# Routing and the result
# --------------------------------------------------------------------------
# Free the nets of given cells
proc eco_free_cell_nets {cells} {
    set freed 0
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    return $freed
}

# Detailed routing of a routed database stopped on pins of untouched cells
# beside a changed one (DRT-1231), whose old vias no longer fit. Every net on
# a cell within RRU_ECO_NEIGHBOUR um of a changed cell loses its wires, so
# that those pins are accessed afresh.
proc eco_free_neighbours {instances_before} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round([expr {[info exists ::env(RRU_ECO_NEIGHBOUR)] ? $::env(RRU_ECO_NEIGHBOUR) : 1.0}] * $dbu)}]
    set bin [expr {10 * $dbu}]
    set bins [dict create]
    set changed {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set bx [expr {([$box xMin] - $reach) / $bin}]} {$bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
            for {set by [expr {([$box yMin] - $reach) / $bin}]} {$by <= ([$box yMax] + $reach) / $bin} {incr by} {
                dict lappend bins "$bx $by" $inst
            }
        }
        # A swap between threshold flavours keeps the cell's layout, so it
        # frees no neighbour
        set name [$inst getName]
        regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
        set now [list $footprint [$inst getLocation] [$inst getOrient]]
        set was {}
        if {[dict exists $instances_before $name]} {
            lassign [dict get $instances_before $name] master location orient
            regsub {_ASAP7_75t_(R|L|SL)$} $master {} master
            set was [list $master $location $orient]
        }
        if {$was ne $now} {
            lappend changed $inst
        }
    }
    set neighbours [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        foreach key [list "[expr {$x0 / $bin}] [expr {$y0 / $bin}]" "[expr {$x1 / $bin}] [expr {$y1 / $bin}]" \
                "[expr {$x0 / $bin}] [expr {$y1 / $bin}]" "[expr {$x1 / $bin}] [expr {$y0 / $bin}]"] {
            if {![dict exists $bins $key]} continue
            foreach other [dict get $bins $key] {
                if {[[$other getMaster] isBlock]} continue
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
                dict set neighbours [$other getName] $other
            }
        }
    }
    set freed [eco_free_cell_nets [dict values $neighbours]]
    utl::report "eco: [llength $changed] changed cells, [dict size $neighbours] cells within [expr {double($reach) / $dbu}] um of them, $freed more nets to route again"
    return $freed
}

# Detailed routing of unwired nets
proc eco_detailed_route {} {
    set block [ord::get_db_block]
    # Routing can still stop on a pin without an access point (DRT-1231), on a
    # net that the change did not touch. Every net on each instance that the
    # error names loses its wires and routing starts again, up to eight times.
    # The error's text reaches the log only, so the router's output is copied
    # into a file for each attempt.
    for {set attempt 1} {1} {incr attempt} {
        set copy $::env(REPORTS_DIR)/eco_route_$attempt.log
        utl::teeFileBegin $copy
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1} message]
        utl::teeFileEnd
        if {!$failed} break
        set handle [open $copy]
        set output [read $handle]
        close $handle
        set pin_names [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$attempt >= 8 || ![llength $pin_names]} {
            error $message
        }
        foreach {match pin_name} $pin_names {
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for the pin $pin_name of '$message'"
            }
            # The pin's net is often a split one whose other loads stop
            # next, so every cell on that net gives up its wires at once
            # (the 34 scan-enable loads of one split net on run p4).
            set cells [list $inst]
            set pin_iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
            if {$pin_iterm ne "NULL" && [$pin_iterm getNet] ne "NULL"} {
                foreach other [[$pin_iterm getNet] getITerms] {
                    lappend cells [$other getInst]
                }
            }
            set freed [eco_free_cell_nets [lsort -unique $cells]]
            utl::report "eco: detailed routing stopped at $pin_name without an access point; $freed nets of [$inst getName] and the cells on its net to route again (attempt $attempt)"
        }
    }
}

# Nets freed from a router report
proc eco_free_violations {report} {
    set block [ord::get_db_block]
    if {![file exists $report]} {
        utl::error FLW 106 "eco: no router report $report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers [regexp -all {violation type:} $text]
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net ne "NULL"} {
                    dict set nets [$net getName] $net
                }
            } elseif {[regexp {^inst:(.+)$} $source -> name]} {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [string map {\\ {}} $name]]
                }
                if {$inst eq "NULL"} continue
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL"} {
                        dict set nets [[$iterm getNet] getName] [$iterm getNet]
                    }
                }
            }
        }
    }
    set freed 0
    dict for {name net} $nets {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr freed
    }
    if {$markers && !$freed} {
        utl::error FLW 107 "eco: $markers router violations in $report name no signal net with wires"
    }
    return [list $markers $freed]
}

# Legalize, free and route again
# Scope 'touched' frees the nets whose pins changed or moved, and scope 'all'
# frees every net but the supplies and the untouched clock nets. The clock
# nets keep their wires (RRU_ECO_KEEP_CLOCK_WIRES=1) because the repair is
# timed on their extraction. Run s17e routed them again, and FF hold on the
# partitions' response data fell from +6.9 ps in the round to -24.2 ps in
# sign-off. The routed database keeps no guides, so global routing is run
# again on every net.
proc eco_route_and_write {before {scope touched}} {
    set block [ord::get_db_block]
    detailed_placement
    set touched 0
    if {$scope eq "all"} {
        set kept 0
        set keep_clocks [expr {[info exists ::env(RRU_ECO_KEEP_CLOCK_WIRES)] && $::env(RRU_ECO_KEEP_CLOCK_WIRES)}]
        set now [net_signatures]
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            set name [$net getName]
            if {$keep_clocks && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [dict exists $before $name]
                    && [dict get $before $name] eq [dict get $now $name]} {
                incr kept
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    } else {
        set instances_before $::eco_instances
        dict for {name pins} [net_signatures] {
            if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
        incr touched [eco_free_neighbours $instances_before]
    }
    if {$scope eq "all"} {
        utl::report "eco: $kept clock nets keep their wires"
    }
    utl::report "eco: $touched nets to route again ($scope)"
    source $::env(PLATFORM_DIR)/fastroute.tcl
    if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
        source $::env(PRE_GLOBAL_ROUTE_TCL)
    }
    global_route
    eco_detailed_route
    # In the touched scope the router leaves a violation between two kept wires,
    # or between one and a moved cell, where it stands (6,143 violations on round
    # s17h). The nets and cells that its report names give up their wires and
    # are routed again, up to RRU_ECO_REROUTE times.
    if {$scope ne "all"} {
        set limit [expr {[info exists ::env(RRU_ECO_REROUTE)] ? $::env(RRU_ECO_REROUTE) : 3}]
        for {set pass 1} {$pass <= $limit} {incr pass} {
            lassign [eco_free_violations $::env(REPORTS_DIR)/eco_drc.rpt] markers freed
            utl::report "eco: $markers router violations left, $freed nets to route again (pass $pass)"
            if {!$markers} break
            eco_detailed_route
        }
    }
    filler_placement $::env(FILL_CELLS)
    source [file join $::rru_common_dir supply_connect.tcl]
    check_placement

    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
