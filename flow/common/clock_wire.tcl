# ==========================================================================
# clock_wire.tcl -- clock wire estimate of the tree step
# ==========================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6 (M4 20.3, M5 19.3 ohm/um), so the estimate takes the layer
# RRU_CLOCK_LAYER. The trunk's rule (RRU_CLOCK_NDR) keeps the default width,
# since the layers allow only their listed widths (LEF58_WIDTHTABLE: 0.024
# or 0.12 um and up on M5, 0.032 or 0.16 um and up on M6 and M7), so the
# estimate keeps the layer's resistance. It keeps the layer's capacitance,
# an upper bound, since the double spacing lowers the coupling.
set clock_layer [expr {[info exists ::env(RRU_CLOCK_LAYER)] ? $::env(RRU_CLOCK_LAYER) : "M5"}]
set clock_layer_rc [dict get {
    M4 {2.03083E-02 1.89434E-01}
    M5 {1.93005E-02 1.71593E-01}
    M6 {1.18619E-02 1.76146E-01}
    M7 {1.25311E-02 1.47030E-01}
} $clock_layer]
lassign $clock_layer_rc clock_resistance clock_capacitance
# RRU_CLOCK_LAYER_V names the layer of the vertical legs where it differs.
# The router ran run s15's tree nets east and west on M6 and north and
# south on M5 (19.3 ohm/um against M6's 11.9), and their arrivals on the
# global routes came about 90 ps after the tree's estimate and up to 60 ps
# apart by branch, which left hold buffers of the tree step on paths that
# then needed none (header bank ce_in: 173 ps of HB4 on a path 148 ps
# short of setup).
if {[info exists ::env(RRU_CLOCK_LAYER_V)] && $::env(RRU_CLOCK_LAYER_V) ne ""} {
    lassign [dict get {
        M4 {2.03083E-02 1.89434E-01}
        M5 {1.93005E-02 1.71593E-01}
        M6 {1.18619E-02 1.76146E-01}
        M7 {1.25311E-02 1.47030E-01}
    } $::env(RRU_CLOCK_LAYER_V)] vertical_resistance vertical_capacitance
    set_wire_rc -clock -h_resistance $clock_resistance -h_capacitance $clock_capacitance \
        -v_resistance $vertical_resistance -v_capacitance $vertical_capacitance
} else {
    set_wire_rc -clock -resistance $clock_resistance -capacitance $clock_capacitance
}
