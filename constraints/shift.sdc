# PAD CLOCKS
create_clock -name clk_core -period 40.0 [get_ports core_clk]
create_clock -name clk_line_w -period 40.0 [get_ports w_rx_clk]
create_clock -name clk_line_e -period 40.0 [get_ports e_rx_clk]
create_clock -name clk_fab -period 40.0 [get_ports fab_in_clk]

# FORWARDED CLOCKS
create_generated_clock -name clk_line_w_tx -source [get_ports w_rx_clk] -divide_by 1 [get_ports w_tx_clk]
create_generated_clock -name clk_line_e_tx -source [get_ports e_rx_clk] -divide_by 1 [get_ports e_tx_clk]
create_generated_clock -name clk_fab_out -source [get_ports fab_in_clk] -divide_by 1 [get_ports fab_out_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Test mode selects the chain tails onto the output pads and hands every reset to the
# rst_n pad. The scan enable stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 10.0 [all_outputs]

# SCAN INPUTS
# Chain heads and the scan enable reach registers of every domain, so each input is
# timed against all four pad clocks.
set scan_inputs [get_ports {w_rx_data[*] w_rx_spe w_rx_c1j1 e_rx_data[*] e_rx_spe e_rx_c1j1 fab_in_data[*] fab_in_soc scan_en}]
foreach clock {clk_core clk_line_w clk_line_e clk_fab} {
    set_input_delay -clock $clock -max 10.0 -add_delay $scan_inputs
    set_input_delay -clock $clock -min 0.0 -add_delay $scan_inputs
}

# SCAN OUTPUTS
# The core chains' tails leave on fab_out_data[4:0], so those pads are timed against the
# core clock; every other output against the forwarded clock of its bus.
set core_tails [get_ports {fab_out_data[0] fab_out_data[1] fab_out_data[2] fab_out_data[3] fab_out_data[4]}]
set_output_delay -clock clk_core -max 10.0 $core_tails
set_output_delay -clock clk_core -min 0.0 $core_tails
set west_tx [get_ports {w_tx_data[*] w_tx_spe w_tx_c1j1}]
set_output_delay -clock clk_line_w_tx -max 10.0 $west_tx
set_output_delay -clock clk_line_w_tx -min 0.0 $west_tx
set east_tx [get_ports {e_tx_data[*] e_tx_spe e_tx_c1j1}]
set_output_delay -clock clk_line_e_tx -max 10.0 $east_tx
set_output_delay -clock clk_line_e_tx -min 0.0 $east_tx
set fabric_out [get_ports {fab_out_data[5] fab_out_data[6] fab_out_data[7] fab_out_soc fab_in_ready}]
set_output_delay -clock clk_fab_out -max 10.0 $fabric_out
set_output_delay -clock clk_fab_out -min 0.0 $fabric_out

# CLOCK DOMAIN CROSSINGS
# Chains never cross domains, and functional crossings keep their synchronizers in test,
# so register-to-register crossings stay bounded by one core period as in functional
# mode, without hold. The scan inputs are timed against every pad clock, so the bounds
# name registers rather than clocks, and those inputs keep the whole shift period.
# The two-port SRAMs are clocked by the core clock on one port and by a line or fabric
# clock on the other; each port is timed against its own clock, so they stand in
# neither set. In both sets, they put the hold of their read paths into registers of
# the same clock under the false paths below.
proc registers_of_clock_alone {clock others} {
    set other_names [dict create]
    foreach other $others {
        foreach register [all_registers -clock $other] {
            dict set other_names [get_full_name $register] 1
        }
    }
    set registers {}
    foreach register [all_registers -clock $clock] {
        if {![dict exists $other_names [get_full_name $register]]} {
            lappend registers $register
        }
    }
    return $registers
}
set core_registers [registers_of_clock_alone clk_core {clk_line_w clk_line_e clk_fab}]
foreach line_clock {clk_line_w clk_line_e clk_fab} {
    set line_registers [registers_of_clock_alone $line_clock {clk_core}]
    set_max_delay -ignore_clock_latency 8.510 -from $core_registers -to $line_registers
    set_max_delay -ignore_clock_latency 8.510 -from $line_registers -to $core_registers
    set_false_path -hold -from $core_registers -to $line_registers
    set_false_path -hold -from $line_registers -to $core_registers
}

# RESET
# In test mode rst_n drives every register's reset directly, past the synchronizers,
# and it also reaches clock-gate enables through the logic. It stays asynchronous to
# the pad clocks: the tester changes it between shifts, with the clocks stopped, so its
# hold and removal are not timed. Its bound is what is left of one 40 ns shift period
# after the 10 ns that the specification allows every port in this mode at the pad.
set reset_input [get_ports rst_n]
set_max_delay -ignore_clock_latency 30.0 -from $reset_input
set_false_path -hold -from $reset_input

# ASYNCHRONOUS PINS
# The signal-fail pins are not part of a scan pattern, so they are bounded like
# crossings; the interrupt is read by software.
set asynchronous_inputs [get_ports {w_sf e_sf}]
set_max_delay -ignore_clock_latency 8.510 -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
set_max_delay -ignore_clock_latency 8.510 -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
