# ==========================================================================
# io.tcl -- rru_link pins by side
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set west  [expr {double([$die xMin]) / $dbu}]
set east  [expr {double([$die xMax]) / $dbu}]
set centre [expr {($west + $east) / 2.0}]


# --------------------------------------------------------------------------
# PHY, south edge: receive in the west half, transmit in the east half
# --------------------------------------------------------------------------
set_io_pin_constraint -region "bottom:$west-$centre" \
    -pin_names [get_ports {rx_clk rx_rst_n rx_valid}]
set_io_pin_constraint -region "bottom:$west-$centre" -group -order \
    -pin_names [get_ports {rx_data[*]}]
set_io_pin_constraint -region "bottom:$centre-$east" \
    -pin_names [get_ports {tx_clk tx_rst_n tx_valid}]
set_io_pin_constraint -region "bottom:$centre-$east" -group -order \
    -pin_names [get_ports {tx_data[*]}]

# --------------------------------------------------------------------------
# Top-facing ports, north edge: responses west, requests east
# --------------------------------------------------------------------------
set_io_pin_constraint -region "top:$west-$centre" \
    -pin_names [get_ports {rsp_valid[*] rsp_stop}]
set_io_pin_constraint -region "top:$west-$centre" -group -order \
    -pin_names [get_ports {rsp_data[*]}]
set_io_pin_constraint -region "top:$centre-$east" \
    -pin_names [get_ports {req_valid[*] req_ready}]
set_io_pin_constraint -region "top:$centre-$east" -group -order \
    -pin_names [get_ports {req_data[*]}]
set_io_pin_constraint -region "top:*" \
    -pin_names [get_ports {link_* core_clk core_rst_n scan_en scan_in[*] scan_out[*] test_mode ring_clk ring_rst_n}]

# --------------------------------------------------------------------------
# Register ring, west to east
# --------------------------------------------------------------------------
set_io_pin_constraint -region "left:*" -pin_names [get_ports {ring_in[*]}]
set_io_pin_constraint -region "right:*" -pin_names [get_ports {ring_out[*]}]
