# ==========================================================================
# pdn.tcl -- rru_top power grid and bump points
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Die grid
# --------------------------------------------------------------------------
# Slice cells take followpin rails, M5 and M6 straps as in the partition.
# M7 straps cross the partitions' M6 supply pins, and an M8 and M9 mesh
# carries the current from the bumps, because M7 alone is fed only from the
# north strip over a 152 um run.
define_pdn_grid -name die_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid die_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid die_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid die_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50

# M6 straps keep out of the partitions' open bands, which carry the top's
# buses: they stand only at the heights that the partition's abstract
# obstructs on M6, and above the partitions.
source [file join [file dirname [info script]] .. common pdn_lib.tcl]
set m6_ranges {}
set link_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rru_link"} continue
    set origin_y [expr {double([[$inst getBBox] yMin]) / $dbu}]
    set link_top [expr {double([[$inst getBBox] yMax]) / $dbu}]
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq "M6"} {
            lappend m6_ranges [list [expr {$origin_y + double([$obstruction yMin]) / $dbu}] \
                [expr {$origin_y + double([$obstruction yMax]) / $dbu}]]
        }
    }
    break
}
lappend m6_ranges [list $link_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]]
add_m6_straps die_grid [lsort -unique $m6_ranges]
add_pdn_stripe -grid die_grid -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid die_grid -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid die_grid -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0

add_pdn_connect -grid die_grid -layers {M1 M2}
add_pdn_connect -grid die_grid -layers {M2 M5}
add_pdn_connect -grid die_grid -layers {M5 M6}
# V6 cuts at pdngen's own pitch stand closer than the deck allows
add_pdn_connect -grid die_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid die_grid -layers {M7 M8}
# V8 cuts at pdngen's own pitch break the GDS wire check
add_pdn_connect -grid die_grid -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Partitions and slice banks
# --------------------------------------------------------------------------
# The partitions bring their supplies up as M6 straps, met by the M7 straps.
define_pdn_grid -name link_grid -voltage_domains CORE -macro -cells rru_link -halo {0 0 0 0}
add_pdn_connect -grid link_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name bank_grid -voltage_domains CORE -macro \
    -cells {fakeram7_256x34 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid bank_grid -layers {M4 M5}
