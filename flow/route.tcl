set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl
source flow/repair.tcl

set out $::env(OUT)
set reports $::env(REPORTS)

read_db $out/global_route.odb
set block [ord::get_db_block]
timing_setup
repair_timing_setup

# DECAP
# Decap goes in before the wires, so the router keeps its Metal1 clear. Gaps too short
# for the widest decap stay open for diodes from antenna repair.
filler_placement [lindex $decap_cells 0]
check_placement -verbose
global_connect

# DETAILED ROUTE
set route_arguments [list -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
    -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr rounds
}
check_antennas -report_file $reports/route_antennas.txt

# FILL
# Plain fill cells carry only the rails, so they go in after routing.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins $block

write_db $out/route.odb
