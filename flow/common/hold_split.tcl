# ==========================================================================
# hold_split.tcl -- setup loads taken off hold buffers
# ==========================================================================

# Hold repair buffers a net for its shortest load and delays every other
# load with it. On run t2's tree an HB4xp67 added 115 ps at SS to a path
# that missed setup by 92 ps, for a load beside it that needed the delay.
# A load that misses setup, or nearly, goes back to the buffer's input net
# where its own hold allows. Each move is timed again and undone if the
# load's hold falls under the margin.

proc hold_pin {iterm} {
    set cell [get_cells -quiet [[$iterm getInst] getName]]
    if {$cell eq ""} {
        return ""
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq [[$iterm getMTerm] getName]} {
            return $pin
        }
    }
    return ""
}

proc hold_buffer {inst} {
    return [expr {[string match hold* [lindex [split [$inst getName] /] end]]
        && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]}]
}

proc hold_split {setup_limit hold_margin} {
    set block [ord::get_db_block]
    set moves {}
    set buffers 0
    foreach inst [$block getInsts] {
        if {![hold_buffer $inst]} continue
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        if {$input eq "NULL" || $output eq "NULL"} continue
        set in_net [$input getNet]
        set out_net [$output getNet]
        if {$in_net eq "NULL" || $out_net eq "NULL"} continue
        incr buffers

        # Delay that a moved load loses, at the hold corner
        set in_pin [hold_pin $input]
        set out_pin [hold_pin $output]
        set delay [expr {[get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise]}]
        set delay [expr {min($delay, [get_property $out_pin arrival_min_fall] - [get_property $in_pin arrival_min_fall])}]

        foreach load [$out_net getITerms] {
            if {![$load isInputSignal]} continue
            set pin [hold_pin $load]
            if {$pin eq ""} continue
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {$setup >= $setup_limit || $hold - $delay < $hold_margin} continue
            lappend moves [list $load $out_net $in_net]
        }
    }
    utl::report "hold_split: $buffers hold buffers, [llength $moves] loads to move"

    foreach move $moves {
        lassign $move load out_net in_net
        $load disconnect
        $load connect $in_net
    }
    estimate_parasitics -placement

    # Moves that broke hold
    set undone 0
    foreach move $moves {
        lassign $move load out_net in_net
        set pin [hold_pin $load]
        if {[get_property $pin slack_min] >= $hold_margin} continue
        $load disconnect
        $load connect $out_net
        incr undone
    }
    if {$undone} {
        estimate_parasitics -placement
    }

    # Buffers left without loads
    set removed 0
    foreach inst [$block getInsts] {
        if {![hold_buffer $inst]} continue
        set output [$inst findITerm Y]
        set out_net [$output getNet]
        if {$out_net eq "NULL"} continue
        set loads 0
        foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || [llength [$out_net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr removed
    }
    if {$removed} {
        estimate_parasitics -placement
    }
    utl::report "hold_split: [expr {[llength $moves] - $undone}] loads moved, $undone undone, $removed buffers removed"
}
