# ==========================================================================
# bumps.tcl -- bump points on the M9 mesh as sign-off power sources
# ==========================================================================
# Bumps of each supply stand on a 50 um grid, on every other M9 strap of
# that supply: VDD on the even straps and VSS on the odd ones. Writes power_sources.toml beside the
# database, for the sign-off configuration to include.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pitch 50.0
set lines {}

foreach net_name {VDD VSS} parity {0 1} {
    set net [$block findNet $net_name]
    set columns {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
    }
    set points {}
    set index 0
    foreach x [lsort -real -unique $columns] {
        if {[incr index] % 2 == $parity} continue
        for {set y 25.0} {$y < double([$die yMax]) / $dbu} {set y [expr {$y + $pitch}]} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
    }
    lappend lines "sources.$net_name = \[[join $points {, }]\]"
    utl::report "bumps: [llength $points] points on $net_name"
}

set handle [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $handle "\[power\]"
puts $handle [join $lines "\n"]
close $handle
