source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

set out $::env(OUT)
set reports $::env(REPORTS)

read_db $out/global_place.odb
set block [ord::get_db_block]
timing_setup

# ELECTRICAL REPAIR
# Slew, capacitance and fanout repair buffers the high-fanout nets, the scan enable
# among them; the pad nets are untouchable.
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
# The partial blockages over macro channels guide the global placer only. The detailed
# placer would take them as hard and push the channels' cells hundreds of microns away.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
check_placement -verbose

# CHECKS
global_connect
check_constraints $reports/constraints.txt
check_macros $block
check_supply_pins $block

# REPORTS
estimate_parasitics -placement
report_clocks $reports/place_clocks.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_worst_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold_paths.txt
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/placed.png
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/placed_small.png

write_db $out/placed.odb
