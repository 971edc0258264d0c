# ==========================================================================
# floorplan.tcl -- rru_link retry buffer banks and M6 bands
# ==========================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set row_height 0.270

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# --------------------------------------------------------------------------
# Retry buffer banks
# --------------------------------------------------------------------------
# Bank 0 holds the even flit slots and bank 1 the odd ones. Their wrapper
# instance names sort in bank order. Both stand at mid-height against the
# side edges, with bank 0 mirrored, so that both pin columns face the replay
# logic between them.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 2} {
    utl::error FLW 10 "floorplan: expected two retry buffer banks, found [llength $banks]"
}
lassign $banks bank0 bank1

set master [[$block findInst $bank0] getMaster]
set bank_width  [microns [$master getWidth]]
set bank_height [microns [$master getHeight]]
set mid_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]
set bank_y [expr {round(($mid_y - $bank_height / 2.0) / $row_height) * $row_height}]

place_macro -macro_name $bank0 -orientation MY \
    -location [list [microns [$core xMin]] $bank_y]
place_macro -macro_name $bank1 -orientation R0 \
    -location [list [expr {[microns [$core xMax]] - $bank_width}] $bank_y]

# --------------------------------------------------------------------------
# M6 bands for the top
# --------------------------------------------------------------------------
# A third of the M6 tracks stays free for the top's horizontal buses, in
# three bands of one ninth of the height each, centred in thirds of the die.
# Routing blockages keep partition wires out and the grid leaves them empty.
set m6 [$tech findLayer M6]
set track_pitch 0.064
set track_offset 0.016
set die_height [microns [$die dy]]
set band_height [expr {ceil($die_height / 9.0 / $track_pitch) * $track_pitch}]

set m6_bands {}
foreach name {m6_band_south m6_band_middle m6_band_north} third {0 1 2} {
    set centre [expr {$die_height * (2 * $third + 1) / 6.0}]
    set bottom [expr {round(($centre - $band_height / 2.0 - $track_offset) / $track_pitch) * $track_pitch + $track_offset - $track_pitch / 2.0}]
    set top [expr {$bottom + $band_height}]
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {round($bottom * $dbu)}] \
        [$die xMax] [expr {round($top * $dbu)}]
    odb::dbStringProperty_create $block $name [format "%.3f %.3f" $bottom $top]
    lappend m6_bands $name
    utl::report [format "floorplan: %s from %.3f to %.3f um" $name $bottom $top]
}
odb::dbStringProperty_create $block m6_bands $m6_bands
