# PAD ORDER
# West and east run from south to north, south and north from west to east. VDD, VSS,
# IOVDD and IOVSS name the supply pads of that edge; every other entry is a port.
# An IOVDD pad breaks the contact spacing rule against any neighbour on its right-hand
# side other than an output pad, so each IOVDD sits between two outputs or next to a gap.

set pad_order(west) {
    {w_rx_data[0]} {w_rx_data[1]} {w_rx_data[2]} {w_rx_data[3]} w_rx_clk
    {w_rx_data[4]} {w_rx_data[5]} {w_rx_data[6]} {w_rx_data[7]} w_rx_spe w_rx_c1j1
    VDD VSS
    w_tx_c1j1 w_tx_spe {w_tx_data[0]} {w_tx_data[1]} {w_tx_data[2]} w_tx_clk
    {w_tx_data[3]} {w_tx_data[4]} IOVDD {w_tx_data[5]} {w_tx_data[6]} {w_tx_data[7]} IOVSS
}

# The 13 slots beside the south arm carry the receive bus and the core supply pair, the
# 13 beside the free region the transmit bus, its clock and the I/O supply pair.
set pad_order(east) {
    {e_rx_data[0]} {e_rx_data[1]} {e_rx_data[2]} {e_rx_data[3]} e_rx_clk VDD VSS
    {e_rx_data[4]} {e_rx_data[5]} {e_rx_data[6]} {e_rx_data[7]} e_rx_spe e_rx_c1j1
    IOVSS e_tx_c1j1 e_tx_spe {e_tx_data[0]} {e_tx_data[1]} {e_tx_data[2]} e_tx_clk
    {e_tx_data[3]} {e_tx_data[4]} IOVDD {e_tx_data[5]} {e_tx_data[6]} {e_tx_data[7]}
}

set pad_order(south) {
    {fab_in_data[0]} {fab_in_data[1]} {fab_in_data[2]} {fab_in_data[3]} fab_in_clk
    {fab_in_data[4]} {fab_in_data[5]} {fab_in_data[6]} {fab_in_data[7]} fab_in_soc
    VDD VSS
    fab_in_ready fab_out_soc {fab_out_data[0]} {fab_out_data[1]} {fab_out_data[2]} fab_out_clk
    {fab_out_data[3]} {fab_out_data[4]} IOVDD {fab_out_data[5]} {fab_out_data[6]} {fab_out_data[7]} IOVSS
}

# North pads in two groups: over the west arm, and beside the free region from the bend on.
set pad_order(north_west_arm) {VDD core_clk VSS}
set pad_order(north_notch) {rst_n test_mode scan_en w_sf e_sf IOVSS irq IOVDD}
