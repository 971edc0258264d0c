# ==========================================================================
# floorplan.tcl -- rru_top partitions in a row, slice banks above
# ==========================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_height 0.270

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of a master, keyed by the slice number in their name
proc by_slice {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name &&
            [regexp {(\d+)} [$inst getName] -> slice]} {
            dict set found $slice [$inst getName]
        }
    }
    return $found
}

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
# Link 0 stands at the west end and every partition on the south core edge,
# so that its PHY pins face the die edge. Each partition's origin lies on a
# 0.432 um grid, a common multiple of the site width (0.054 um) and the M5
# track pitch (0.048 um), so that its M5 pin tracks line up with the top's.
# The channels come out a little narrower than RRU_CHANNEL, which sizes the
# die.
set links [by_slice rru_link]
if {[dict size $links] != 8} {
    utl::error FLW 20 "floorplan: expected eight partitions, found [dict size $links]"
}
set link_master [[$block findInst [dict get $links 0]] getMaster]
set link_width  [microns [$link_master getWidth]]
set link_height [microns [$link_master getHeight]]

# The synthesis database keeps the partition abstract that was read when
# it was written, and the floorplan step does not read the LEF again. Run
# s15 was laid out on an older abstract (87.277 x 172.554 um) while its die
# was sized from the present one (86.94 x 173.88 um), so its wires and
# supply vias met the old pins.
set lef_size [list $::env(RRU_LINK_WIDTH) $::env(RRU_LINK_HEIGHT)]
if {abs($link_width - [lindex $lef_size 0]) > 1e-3 || abs($link_height - [lindex $lef_size 1]) > 1e-3} {
    utl::error FLW 22 [format "floorplan: the database's partition abstract is %.3f x %.3f um, its LEF %s x %s um; write 1_synth.odb again" \
        $link_width $link_height {*}$lef_size]
}
set grid  0.432
set west  [expr {ceil([microns [$core xMin]] / $grid - 1e-6) * $grid}]
set south [microns [$core yMin]]
set pitch [expr {floor(([microns [$core xMax]] - $west - $link_width) / 7.0 / $grid + 1e-6) * $grid}]
set channel [expr {$pitch - $link_width}]
if {$channel < 0 || $channel > $::env(RRU_CHANNEL)} {
    utl::error FLW 21 "floorplan: channel of $channel um outside 0 to $::env(RRU_CHANNEL) um"
}
utl::report [format "floorplan: partitions %.3f um wide, %.3f um apart from %.3f um, channels %.3f um" \
    $link_width $pitch $west $channel]

dict for {slice name} $links {
    place_macro -macro_name $name -orientation R0 \
        -location [list [expr {$west + $slice * $pitch}] $south]
}

# Strip east of the last partition
# The strip between link 7 and the core's east edge is under 2.5 um wide.
# Global placement put the 16 ring_out port buffers into it, and detailed
# placement then failed on all of them (DPL-0036, run t4), even with a
# placement blockage there. Beside the partitions the rows therefore end
# at link 7's east edge, so the strip offers no site at all.
set dbu [$block getDbUnitsPerMicron]
set east_edge [expr {round(($west + 7 * $pitch + $link_width) * $dbu)}]
set link_top [expr {round(($south + $link_height) * $dbu)}]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $link_top || [$box xMax] <= $east_edge} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set sites [expr {($east_edge - [$box xMin]) / $site_width}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
    incr trimmed
}
utl::report [format "floorplan: %d rows end at link 7's east edge, %.3f um short of the core's" $trimmed \
    [expr {double([$core xMax] - $east_edge) / $dbu}]]

# --------------------------------------------------------------------------
# Tag and header banks
# --------------------------------------------------------------------------
# Each slice's banks stand at mid-height above its partition, the tag bank
# mirrored at the west end and the header bank at the east end, so that both
# face the slice's logic between them.
set tags    [by_slice fakeram7_256x34]
set headers [by_slice fakeram_256x64]
set slice_bottom [expr {$south + $link_height}]
set slice_top    [microns [$core yMax]]

dict for {slice name} $tags {
    set master [[$block findInst $name] getMaster]
    set height [microns [$master getHeight]]
    set y [expr {round((($slice_bottom + $slice_top - $height) / 2.0) / $row_height) * $row_height}]
    set x [expr {$west + $slice * $pitch + 2.0}]
    place_macro -macro_name $name -orientation MY -location [list $x $y]
}
dict for {slice name} $headers {
    set master [[$block findInst $name] getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set y [expr {round((($slice_bottom + $slice_top - $height) / 2.0) / $row_height) * $row_height}]
    set x [expr {$west + $slice * $pitch + $link_width - $width - 2.0}]
    place_macro -macro_name $name -orientation R0 -location [list $x $y]
}
