# ==========================================================================
# picture_boxes.tcl -- instance boxes of a database, by kind
# ==========================================================================
# Writes one line per instance: kind and box in um. Flops are named by the
# clock port that reaches them, other cells are "logic". Also writes the
# die, the M6 routing blockages and the M6 and M7 supply straps.

source [file join [file dirname [info script]] scan_lib.tcl]
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
    upvar dbu dbu
    return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

puts $handle [box_line die [$block getDieArea]]
foreach obstruction [$block getObstructions] {
    puts $handle [box_line band [$obstruction getBBox]]
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in {M6 M7}} {
                puts $handle [box_line strap $wire]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $name]} {
        set kind [scan_clock_root [$inst findITerm CLK]]
    } else {
        set kind logic
    }
    puts $handle [box_line $kind [$inst getBBox]]
}
close $handle
