# ==========================================================================
# cts_post.tcl -- SRAM clocks, skew trim and repair after the tree
# ==========================================================================

# Constraints on the built tree
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(RRU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slow-corner clock pin arrival
proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival core_clk slow]} {
        return ""
    }
    return [expr {[dict get $arrival core_clk slow] * 1e12}]
}

# Cached tree buffer arrivals
set ::tree_arrivals [dict create]
proc tree_arrival {inst mterm} {
    set name [$inst getName]
    if {![dict exists $::tree_arrivals $name]} {
        dict set ::tree_arrivals $name [slow_arrival [get_pins $name/[$mterm getName]]]
    }
    return [dict get $::tree_arrivals $name]
}

# Bank path slack by corner
proc report_bank_paths {bank} {
    set inputs [get_pins -of_objects [get_cells $bank] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $bank] -filter "direction == output"]
    foreach corner {slow fast} {
        foreach {label delay through} [list "into" max $inputs "from" max $outputs \
                "into" min $inputs "from" min $outputs] {
            if {$label eq "into"} {
                set paths [find_timing_paths -to $through -path_delay $delay -corner $corner]
            } else {
                set paths [find_timing_paths -through $through -path_delay $delay -corner $corner]
            }
            set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            utl::report [format "cts: %-24s %-5s %-4s %-5s slack %8s ps" $bank $check $label $corner $slack]
        }
    }
}

# --------------------------------------------------------------------------
# Partition trunk
# --------------------------------------------------------------------------
# The port budgets count from the mean arrival, so the constraints are read
# again once the trunk has moved it.
if {[info exists ::env(RRU_CLOCK_TRUNK_TCL)]} {
    source $::env(RRU_CLOCK_TRUNK_TCL)
    read_sdc $::env(RRU_SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# SRAM clocks on the register tree
# --------------------------------------------------------------------------
# Each bank clock pin joins the output net of a nearby tree buffer whose
# arrival is nearest the registers' mean less RRU_BANK_CLOCK_EARLY (ps).
# The offset is set in config.mk from the bank paths' slack.
set register_mean [mean_clock_arrival core_clk slow]
set early [expr {[info exists ::env(RRU_BANK_CLOCK_EARLY)] ? $::env(RRU_BANK_CLOCK_EARLY) : 0}]
set reach 40.0

set tree_buffers {}
set front [list [[$block findBTerm core_clk] getNet]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend tree_buffers [list $inst [$out getNet] [$out getMTerm]]
                    lappend next [$out getNet]
                }
            }
        }
    }
    set front $next
}
utl::report "cts: core_clk tree has [llength $tree_buffers] buffers, register mean [format %.1f $register_mean] ps"

# Tree buffers near a pin
proc tree_nets_near {iterm buffers reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set near {}
    foreach buffer $buffers {
        lassign $buffer inst net mterm
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $reach} continue
        set arrival [tree_arrival $inst $mterm]
        if {$arrival eq ""} continue
        lappend near [list $inst $net $distance $arrival]
    }
    return $near
}

# Tree net nearest a target
proc pick_tree_net {iterm target buffers reach} {
    set best ""
    foreach candidate [tree_nets_near $iterm $buffers $reach] {
        lassign $candidate inst net distance arrival
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival]
        }
    }
    return $best
}

# Bank driver registers and clock nets
# Each bank is hung on the branch that clocks the registers driving its
# address, data and enables, and timed from their mean, so that the bank
# and its launching registers share their clock path at every corner.
proc bank_drivers {bank_name} {
    set inputs {}
    foreach pin [get_pins $bank_name/*] {
        if {[get_property $pin direction] eq "input" && [get_name [$pin port]] ne "clk"} {
            lappend inputs $pin
        }
    }
    set branch [dict create]
    set arrivals {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set clock_iterm ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked]} {
                set clock_iterm $iterm
            }
        }
        if {$clock_iterm eq ""} continue
        set arrival [slow_arrival [get_pins [$inst getName]/[[$clock_iterm getMTerm] getName]]]
        if {$arrival eq ""} continue
        lappend arrivals $arrival
        set net [$clock_iterm getNet]
        while {$net ne "NULL" && ![dict exists $branch [$net getName]]} {
            dict set branch [$net getName] 1
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq ""} break
            set input [[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    return [list $arrivals $branch]
}

set bank_targets [dict create]
set bank_branches [dict create]
foreach entry $::rru_bank_clock_pins {
    set bank_name [lindex $entry 0]
    lassign [bank_drivers $bank_name] arrivals branch
    if {![llength $arrivals]} {
        utl::error FLW 29 "cts: no register drives $bank_name"
    }
    set driver_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set bank_targets $bank_name $driver_mean
    dict set bank_branches $bank_name $branch
    utl::report [format "cts: %s driven by %d registers at a mean of %.1f ps over %d clock nets" \
        $bank_name [llength $arrivals] $driver_mean [dict size $branch]]
}

if {[info exists ::env(RRU_BANK_CLOCK_BUFFER)] && $::env(RRU_BANK_CLOCK_BUFFER) ne ""} {
    source [file join [file dirname [info script]] bank_clock_buffers.tcl]
} else {
    # The pin lags its driver by the wire and its own load. The first round
    # takes a lag of 30 ps for every bank, measures each bank's own, and the
    # second round allows for it. Parasitics are estimated once a round, which
    # takes 10 s at the top.
    set lags [dict create]
    foreach entry $::rru_bank_clock_pins {
        dict set lags [lindex $entry 0] 30.0
    }
    foreach round {1 2} {
        set drivers [dict create]
        foreach buffer $tree_buffers {
            tree_arrival [lindex $buffer 0] [lindex $buffer 2]
        }
        foreach entry $::rru_bank_clock_pins {
            set bank_name [lindex $entry 0]
            set iterm [[$block findInst $bank_name] findITerm clk]
            set target [expr {[dict get $bank_targets $bank_name] - $early - [dict get $lags $bank_name]}]
            set branch [dict get $bank_branches $bank_name]
            set candidates {}
            foreach buffer $tree_buffers {
                if {[dict exists $branch [[lindex $buffer 1] getName]]} {
                    lappend candidates $buffer
                }
            }
            set best [pick_tree_net $iterm $target $candidates $reach]
            if {$best eq ""} {
                utl::warn FLW 30 "cts: no tree net of the drivers' branch within $reach um of $bank_name/clk"
                set best [pick_tree_net $iterm $target $tree_buffers $reach]
            }
            if {$best eq ""} {
                utl::error FLW 22 "cts: no core_clk tree buffer within $reach um of $bank_name/clk"
            }
            lassign $best cost net arrival
            dict set drivers $bank_name $arrival
            if {[$iterm getNet] ne $net} {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $net
            }
            utl::report [format "cts: round %d, %s/clk on %s, driver arrival %.1f ps" \
                $round $bank_name [$net getName] $arrival]
        }
        estimate_parasitics -placement
        set ::tree_arrivals [dict create]
        foreach entry $::rru_bank_clock_pins {
            set bank_name [lindex $entry 0]
            dict set lags $bank_name [expr {[slow_arrival [get_pins $bank_name/clk]] - [dict get $drivers $bank_name]}]
        }
    }
}

foreach entry $::rru_bank_clock_pins {
    set bank_name [lindex $entry 0]
    set arrival [slow_arrival [get_pins $bank_name/clk]]
    utl::report [format "cts: %s/clk arrives %.1f ps, %.1f ps before its drivers' mean" \
        $bank_name $arrival [expr {[dict get $bank_targets $bank_name] - $arrival}]]
    report_bank_paths $bank_name
}

# --------------------------------------------------------------------------
# Skew trim
# --------------------------------------------------------------------------
# The tree builder hangs a few clock gates a level above or below the rest,
# and their registers then stand 60 to 70 ps off the mean. Each group behind
# one clock gate or leaf buffer is measured, and a group more than
# RRU_SKEW_TRIM ps off the mean has its gate or buffer moved to the tree net
# whose arrival makes up the difference.
set trim_limit [expr {[info exists ::env(RRU_SKEW_TRIM)] ? $::env(RRU_SKEW_TRIM) : 20}]

proc clock_group {iterm} {
    set net [$iterm getNet]
    set leaf ""
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list $inst [$inst findITerm CLK]]
        }
        if {$leaf eq "" && [string match BUF* $master]} {
            set leaf [list $inst [$inst findITerm A]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return $leaf
}

proc trim_groups {} {
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set arrival [slow_arrival $pin]
        if {$arrival eq ""} continue
        set group [clock_group [$inst findITerm [get_name [$pin port]]]]
        if {$group eq ""} continue
        dict lappend groups [[lindex $group 0] getName] $arrival
    }
    return $groups
}

source [file join [file dirname [info script]] port_registers.tcl]
set port_limit [expr {[info exists ::env(RRU_PORT_TRIM)] ? $::env(RRU_PORT_TRIM) : 10}]
set port_set [port_registers]

sta::worst_slack_cmd max
set groups [trim_groups]
set port_groups [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $port_set [$inst getName]]} continue
    set arrival [slow_arrival $pin]
    set group [clock_group [$inst findITerm [get_name [$pin port]]]]
    if {$arrival eq "" || $group eq ""} continue
    dict lappend port_groups [[lindex $group 0] getName] $arrival
}
utl::report "cts: [dict size $port_set] port registers in [dict size $port_groups] groups"
set all_arrivals [concat {*}[dict values $groups]]
set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
utl::report [format "cts: skew trim over %d groups, register mean %.1f ps, spread %.1f ps" \
    [dict size $groups] $mean \
    [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]]
set moves {}
dict for {name arrivals} $groups {
    set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set offset [expr {$group_mean - $mean}]
    if {[dict exists $port_groups $name]} {
        set port_arrivals [dict get $port_groups $name]
        set offset [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals] - $mean}]
        if {abs($offset) <= $port_limit} continue
    } elseif {abs($offset) <= $trim_limit} continue
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set driver_arrival [slow_arrival [get_pins $name/[[$input getMTerm] getName]]]
    lappend moves [list $name [llength $arrivals] $offset $driver_arrival]
}

# Moves chosen on prior arrivals
foreach buffer $tree_buffers {
    tree_arrival [lindex $buffer 0] [lindex $buffer 2]
}
# A tree net below a gate or buffer that moves changes its own arrival, so
# no group is moved onto one
set moving [dict create]
foreach move $moves {
    dict set moving [lindex $move 0] 1
}
set stable_buffers {}
foreach buffer $tree_buffers {
    set walk [lindex $buffer 0]
    set stable 1
    for {set depth 0} {$depth < 40 && $walk ne ""} {incr depth} {
        if {[dict exists $moving [$walk getName]]} {
            set stable 0
            break
        }
        set input [$walk findITerm A]
        if {$input eq "NULL"} {
            set input [$walk findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set walk ""
        foreach candidate [[$input getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set walk [$candidate getInst]
            }
        }
    }
    if {$stable} {
        lappend stable_buffers $buffer
    }
}

set moved 0
set taken [dict create]
set undo {}
set spread_before [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]
foreach move $moves {
    lassign $move name size offset driver_arrival
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set output_net ""
    foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} {
            set output_net [$candidate getNet]
        }
    }
    # A net takes at most two moved groups, since each adds load that the
    # arrivals measured before the moves do not show
    set candidates {}
    foreach buffer $stable_buffers {
        set net [lindex $buffer 1]
        if {$net ne $output_net && [lindex $buffer 0] ne $inst &&
                (![dict exists $taken [$net getName]] || [dict get $taken [$net getName]] < 2)} {
            lappend candidates $buffer
        }
    }
    set best [pick_tree_net $input [expr {$driver_arrival - $offset}] $candidates $reach]
    if {$best eq ""} {
        utl::report [format "cts: %s, %d registers %+.1f ps, no tree net within reach" $name $size $offset]
        continue
    }
    lassign $best cost net arrival
    if {$net eq [$input getNet]} continue
    # A move must at least halve the group's offset
    if {abs($arrival - ($driver_arrival - $offset)) > 0.5 * abs($offset)} {
        utl::report [format "cts: %s, %d registers %+.1f ps, best net %s misses by %.1f ps, left" \
            $name $size $offset [$net getName] [expr {$arrival - ($driver_arrival - $offset)}]]
        continue
    }
    lappend undo [list $input [$input getNet]]
    $input disconnect
    $input connect $net
    dict incr taken [$net getName]
    incr moved
    utl::report [format "cts: %s, %d registers %+.1f ps, moved to %s (driver %.1f ps for %.1f)" \
        $name $size $offset [$net getName] $arrival [expr {$driver_arrival - $offset}]]
}
estimate_parasitics -placement
set ::tree_arrivals [dict create]
sta::worst_slack_cmd max
set all_arrivals [concat {*}[dict values [trim_groups]]]
set spread_after [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]
utl::report [format "cts: skew trim moved %d, spread now %.1f ps" $moved $spread_after]
# Moves kept only if spread fell
if {$spread_after > $spread_before} {
    foreach entry [lreverse $undo] {
        lassign $entry input net
        $input disconnect
        $input connect $net
    }
    estimate_parasitics -placement
    set ::tree_arrivals [dict create]
    utl::report [format "cts: skew trim undone, spread %.1f ps" $spread_before]
}

# --------------------------------------------------------------------------
# Clock trunk rule
# --------------------------------------------------------------------------
# With RRU_CLOCK_NDR set, the tree nets that feed only tree cells get double
# spacing at the default width on RRU_CLOCK_NDR_LAYERS (M2 to M6 unless set).
# Double width is not a legal width on M2 to M7 (LEF58_WIDTHTABLE), and runs
# s13 and p4 routed it with thousands of Rect Only violations that did not
# clear. Leaf nets into the registers keep the default rule, because they
# are short and their M1 pins are dense.
if {[info exists ::env(RRU_CLOCK_NDR)] && $::env(RRU_CLOCK_NDR)} {
    set tech [[ord::get_db] getTech]
    set widths {}
    set spacings {}
    foreach name [expr {[info exists ::env(RRU_CLOCK_NDR_LAYERS)] ? $::env(RRU_CLOCK_NDR_LAYERS) : "M2 M3 M4 M5 M6"}] {
        set layer [$tech findLayer $name]
        lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
        lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
    }
    create_ndr -name clock_1w2s -width $widths -spacing $spacings
    set rule [$block findNonDefaultRule clock_1w2s]
    set trunk 0
    set clock_nets [dict create]
    set front {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set term [$block findBTerm [get_full_name $source]]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                lappend front [$term getNet]
            }
        }
    }
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {![regexp {^(BUF|INV|ICG)} [$master getName]] ||
                ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK")} {
                set leaf 1
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend front [$out getNet]
                }
            }
        }
        if {!$leaf} {
            $net setNonDefaultRule $rule
            incr trunk
        }
    }
    utl::report "cts: clock_1w2s on $trunk trunk nets of [dict size $clock_nets] clock nets"
}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Hold misses before repair
foreach corner {slow fast} {
    set counts {}
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property [get_property $end endpoint] lib_pin_name]
        set clock [get_name [get_property $end endpoint_clock]]
        dict incr counts "$clock $pin"
    }
    dict for {key count} $counts {
        utl::report "cts: hold misses at $corner, $key: $count"
    }
}
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_pre_repair.sdc
if {[info exists ::env(RRU_CTS_STOP)] && $::env(RRU_CTS_STOP)} {
    utl::error FLW 23 "cts: stopped before repair as RRU_CTS_STOP asks"
}

# Every buffer, inverter and clock gate between a clock port and a register
# is held dont_touch, and any change of their cells stops the step. On run s9
# setup repair swapped tree buffers above the clock gates from RVT to SLVT,
# and the gates' registers then came 60 to 130 ps earlier than the arrivals
# that the bank clocks and the skew trim were set from.
proc clock_network_cells {} {
    set block [ord::get_db_block]
    set found [dict create]
    set front {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set term [$block findBTerm [get_full_name $source]]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                lappend front [$term getNet]
            }
        }
    }
    set seen [dict create]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $master]} continue
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set found [$inst getName] $master
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend front [$out getNet]
                }
            }
        }
    }
    return $found
}
set clock_cells [clock_network_cells]
# The clock gates stay free, because setup repair buffers their enables and
# stopped with ODB-0370 on a held gate's ENA pin. A gate that the repair
# resizes is put back to its cell below.
set gate_cells 0
dict for {name master} $clock_cells {
    if {[string match ICG* $master]} {
        incr gate_cells
        continue
    }
    set_dont_touch [get_cells $name]
}
utl::report "cts: [expr {[dict size $clock_cells] - $gate_cells}] clock network cells held for repair, $gate_cells clock gates free"

# The PHY receive inputs are timed at the pin, so each needs the whole
# rx_clk insertion as hold delay, which takes more buffers than the
# resizer's default share of the instances.
set repair_args [expr {[info exists ::env(RRU_CTS_REPAIR_ARGS)] ? $::env(RRU_CTS_REPAIR_ARGS) : ""}]
repair_timing_helper -max_buffer_percent 40 {*}$repair_args
detailed_placement
check_placement -verbose

# Setup loads off hold buffers, where their own hold allows
if {[info exists ::env(RRU_HOLD_SPLIT_SETUP)]} {
    source [file join [file dirname [info script]] hold_split.tcl]
    hold_split $::env(RRU_HOLD_SPLIT_SETUP) $::env(HOLD_SLACK_MARGIN)
}
# Supplies of new and held cells
source [file join [file dirname [info script]] supply_connect.tcl]

set changed 0
set gates_back 0
dict for {name master} $clock_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match ICG* $master] && [[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr gates_back
    }
}
if {$gates_back} {
    utl::report "cts: $gates_back clock gates resized by repair put back to their cells"
    detailed_placement
}
dict for {name master} $clock_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::warn FLW 26 "cts: clock cell $name was removed by repair"
        incr changed
    } elseif {[[$inst getMaster] getName] ne $master} {
        utl::warn FLW 27 "cts: clock cell $name changed from $master to [[$inst getMaster] getName]"
        incr changed
    }
}
if {$changed} {
    utl::error FLW 28 "cts: repair changed $changed clock network cells"
}
utl::report "cts: clock network unchanged by repair"

foreach entry $::rru_bank_clock_pins {
    report_bank_paths [lindex $entry 0]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
