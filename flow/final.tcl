set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

set out $::env(OUT)
set reports $::env(REPORTS)

# The add channel compare gate's ECO (flow/eco_rtl.tcl) hands its own database in.
set final_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "eco2"}]
read_db $out/$final_input.odb
set block [ord::get_db_block]
timing_setup

# CHECKS
global_connect
check_supply_pins $block
check_macros $block
check_placement -verbose
check_antennas -report_file $reports/final_antennas.txt

# DATABASE AND NETLISTS
# The database and the DEF are written ahead of extraction, which drops the router's
# patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v

# TIMING WITH EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
report_clocks $reports/final_clocks.txt
set handle [open $reports/final_summary.txt w]
foreach corner $flow_corners {
    puts $handle [format "%-5s worst setup %8.3f ns  worst hold %8.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
close $handle
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/final_worst_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/final_hold_paths.txt

# PICTURES
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final_small.png
