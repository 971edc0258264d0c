# ==========================================================================
# io.tcl -- rru_top pins by side
# ==========================================================================
# PHY pins stand on the south edge below their partition and upstream pins
# on the north edge above it, each group over the partition's own width.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set west  [expr {double([$die xMin]) / $dbu}]
set east  [expr {double([$die xMax]) / $dbu}]
set width [expr {$east - $west}]

# --------------------------------------------------------------------------
# Slices
# --------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rru_link" || ![regexp {(\d+)} [$inst getName] -> slice]} continue
    set box [$inst getBBox]
    set low  [expr {double([$box xMin]) / $dbu}]
    set high [expr {double([$box xMax]) / $dbu}]
    set middle [expr {($low + $high) / 2.0}]

    set_io_pin_constraint -region "bottom:$low-$middle" \
        -pin_names [get_ports "phy${slice}_rx_clk phy${slice}_rx_rst_n phy${slice}_rx_valid"]
    set_io_pin_constraint -region "bottom:$low-$middle" -group -order \
        -pin_names [get_ports "phy${slice}_rx_data[*]"]
    set_io_pin_constraint -region "bottom:$middle-$high" \
        -pin_names [get_ports "phy${slice}_tx_clk phy${slice}_tx_rst_n phy${slice}_tx_valid"]
    set_io_pin_constraint -region "bottom:$middle-$high" -group -order \
        -pin_names [get_ports "phy${slice}_tx_data[*]"]

    set_io_pin_constraint -region "top:$low-$middle" \
        -pin_names [get_ports "up${slice}_rsp_valid up${slice}_rsp_ready"]
    set_io_pin_constraint -region "top:$low-$middle" -group -order \
        -pin_names [get_ports "up${slice}_rsp_data[*]"]
    set_io_pin_constraint -region "top:$middle-$high" \
        -pin_names [get_ports "up${slice}_req_valid up${slice}_req_ready"]
    set_io_pin_constraint -region "top:$middle-$high" -group -order \
        -pin_names [get_ports "up${slice}_req_data[*]"]
}

# --------------------------------------------------------------------------
# Core clock and reset at the north centre, scan along the north edge
# --------------------------------------------------------------------------
set centre [expr {$west + $width / 2.0}]
set_io_pin_constraint -region "top:[expr {$centre - 5.0}]-[expr {$centre + 5.0}]" \
    -pin_names [get_ports {core_clk core_rst_n}]
set_io_pin_constraint -region "top:*" \
    -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]

# --------------------------------------------------------------------------
# Register ring, west to east
# --------------------------------------------------------------------------
set_io_pin_constraint -region "left:*" -pin_names [get_ports {ring_clk ring_rst_n ring_in[*]}]
set_io_pin_constraint -region "right:*" -pin_names [get_ports {ring_out[*]}]
