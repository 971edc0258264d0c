# ==========================================================================
# final.tcl -- rru_top net names and mesh resistance, final report
# ==========================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). These are the extraction rules' values, in
# the units of the platform's setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Nets named as an instance
# Run s9's trunk gave each clock buffer's output net the buffer's own name,
# which a Verilog netlist of the layout cannot hold. Such a net takes a
# suffix before the final database and netlist are written.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
utl::report "final: $renamed nets renamed apart from their instances"
