source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

set out $::env(OUT)
set reports $::env(REPORTS)

read_db $out/pdn.odb
set block [ord::get_db_block]
timing_setup

# CHECKS BEFORE PLACEMENT
check_constraints $reports/constraints.txt
check_macros $block
check_supply_pins $block

# GLOBAL PLACEMENT
if {$place_timing_driven} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# Without the timing-driven passes nothing is buffered yet, so these figures are rough.
estimate_parasitics -placement
report_clocks $reports/global_place_clocks.txt
write_db $out/global_place.odb
