# TIMING FOR REPAIR
# The stages from the clock tree on repair one mode at both corners. The scan enable is
# left free, so every shift path into an SCD pin is timed too and gets hold repair.
#
# With both corners loaded, a forwarded clock takes its latency from the slow corner at
# the fast one as well, which shows hold misses of 3 ns at the transmit pads that do not
# exist. Hold to those ports is therefore left out of repair here and read from a
# session with the fast corner alone (flow/ports.tcl).
proc repair_timing_setup {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -hold -to [get_clocks {clk_line_w_tx clk_line_e_tx clk_fab_out}]
}
