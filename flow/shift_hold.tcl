# SHIFT-MODE HOLD
# The functional constraints give the scan inputs no budget, so the repair after the
# clock tree sees neither the chain heads nor the scan enable. The tester drives them
# with no delay after the clock edge at the pads (the shift constraints), while the
# registers' clocks arrive a tree later: the heads miss hold by up to 2 ns at the slow
# corner and the scan enable by 0.2 ns at the fast one. This session reads the shift
# constraints at both corners and repairs hold there. Delay cells land only on the
# branches into SCD and SCE pins, so the functional paths keep their timing.
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

set out $::env(OUT)
set reports $::env(REPORTS)

read_db $out/cts_port.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
set_dont_use $dont_use
read_constraints constraints/shift.sdc
# A forwarded clock's latency mixes the two corners in one session (see flow/repair.tcl);
# hold to the transmit pads is judged one corner a session by flow/ports.tcl.
set_false_path -hold -to [get_clocks {clk_line_w_tx clk_line_e_tx clk_fab_out}]
estimate_parasitics -placement

proc shift_hold_report {file} {
    set handle [open $file w]
    foreach corner $::flow_corners {
        puts $handle [format "%-5s worst shift hold %8.3f ns  worst shift setup %8.3f ns" $corner \
            [sta::worst_slack -corner $corner -min] [sta::worst_slack -corner $corner -max]]
    }
    close $handle
}

# The endpoints that miss hold at either corner.
proc hold_misses {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
        set end [get_full_name [get_property $path endpoint]]
        if {$end ni $ends} {
            lappend ends $end
        }
    }
    return $ends
}

shift_hold_report $reports/shift_hold_before.txt
set misses [hold_misses $hold_margin]
utl::info FLW 60 "[llength $misses] shift-mode hold endpoints below the margin before repair"
# The session times setup at the shift clock alone, so a delay cell on a functional
# endpoint could break its functional setup unseen. A functional endpoint below the
# margin that still meets hold is listed and left to the functional repair (as the ECO
# stage's shift session does), and kept out of this repair by a hold false path that
# lives only in this session. One that misses hold stops the flow.
set functional [open $reports/shift_hold_functional.txt w]
puts $functional "# Functional endpoints below the $hold_margin ns shift-mode hold margin after the clock tree,    left out of the scan-pin repair (flow/shift_hold.tcl)."
set functional_misses 0
foreach end $misses {
    if {![regexp {/(SCD|SCE)$} $end]} {
        set slack [get_property [get_pins $end] slack_min]
        puts $functional [format "%-72s %8.3f ns" $end $slack]
        if {$slack < 0} {
            close $functional
            error "shift-mode hold miss at $end ([format %.3f $slack] ns), which is no scan pin"
        }
        set_false_path -hold -to [get_pins $end]
        incr functional_misses
    }
}
close $functional
utl::info FLW 62 "$functional_misses functional endpoints below the margin listed and left out of the repair"

repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# repair_timing can leave endpoints unrepaired (RSZ-0064): a delay cell goes in front of
# each such pin, one a round.
set delays 0
for {set round 0} {$round < 10} {incr round} {
    set misses [hold_misses $hold_margin]
    if {![llength $misses]} break
    foreach end $misses {
        set pin [get_pins $end]
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        set net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets $net] -load_pins $pin \
            -location [list [um $x] [um $y]] \
            -buffer_name shift_hold_$delays -net_name shift_hold_net_$delays
        incr delays
    }
    detailed_placement
    estimate_parasitics -placement
}
set misses [hold_misses $hold_margin]
utl::info FLW 61 "$delays delay cells after repair_timing; [llength $misses] endpoints still below the margin"
check_placement -verbose
global_connect
check_supply_pins $block
shift_hold_report $reports/shift_hold.txt
report_checks -path_delay min -format end -group_path_count 20 > $reports/shift_hold_paths.txt
if {[llength $misses]} {
    error "shift-mode hold misses remain at [join [lrange $misses 0 9] {, }]"
}
write_db $out/cts.odb
