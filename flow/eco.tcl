# ECO ON THE ROUTED DATABASE
# The last setup, hold, slew, capacitance and clock-slew misses show only with extracted
# wires. This stage extracts the routed database, replays the clock-pin, delay-bypass,
# shift-mode hold and electrical plans, repairs at both corners, moves only the new and
# resized cells, and reroutes only the nets whose pins changed or moved. The final stage reads its database.
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl
source flow/repair.tcl
source flow/eco_lib.tcl

# Margins over sign-off's figures, for the parasitics of the wires still to be routed.
set eco_setup_margin 0.05
set eco_hold_margin 0.03

set out $::env(OUT)
set reports $::env(REPORTS)

read_db $out/$eco_input.odb
set block [ord::get_db_block]
set db [ord::get_db]
timing_setup
repair_timing_setup
# With both corners loaded a forwarded clock's latency mixes them, and the transmit
# ports show setup misses of over a nanosecond at the slow corner that a session with
# one corner does not (see flow/repair.tcl). Paths to the forwarded clocks are left out
# of this repair; flow/ports.tcl reads them one corner a session after the final stage.
set_false_path -to [get_clocks {clk_line_w_tx clk_line_e_tx clk_fab_out}]

# EXTRACTED PARASITICS
# flow/eco_extract.tcl wrote them in a session of its own: extraction rewrites the
# database's wires, which the router then rejects (DRT-1010, non-orthogonal wires).
foreach corner $flow_corners {
    read_spef -corner $corner $out/${eco_name}_$corner.spef
}

proc eco_summary {file} {
    set handle [open $file w]
    foreach corner $::flow_corners {
        puts $handle [format "%-5s worst setup %8.3f ns  worst hold %8.3f ns" $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    # The fanout count crashes OpenSTA here (CheckFanouts::check); fanout is left to sign-off.
    puts $handle [format "slew violations %d  capacitance violations %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    close $handle
}
eco_summary $reports/${eco_name}_before.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/${eco_name}_before_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${eco_name}_before_electrical.txt

# The cells as they stand, to find afterwards what moved, changed or is new.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Fill cells come out so that new cells find room; decap stays where it is unless a new
# cell needs its place.
set fill_masters {}
foreach name $fill_cells {
    lappend fill_masters [$db findMaster $name]
}
set fills 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] in $fill_masters} {
        odb::dbInst_destroy $inst
        incr fills
    }
}
utl::info FLW 70 "$fills fill cells removed"
global_route -start_incremental

# DELAY-BYPASS, CLOCK-PIN, SHIFT-MODE HOLD AND ELECTRICAL PLANS
# Three sessions of their own planned these on the same extracted wires, each after
# replaying the steps before it: delay bypasses and clock-pin buffers
# (flow/eco_clock.tcl), delay cells in front of the scan pins that miss hold under the
# shift constraints (flow/eco_shift.tcl), and the drivers and buffers that the slew and
# capacitance limits want at all three corners (flow/eco_electrical.tcl). Their steps
# are replayed here in the same order, ahead of the parasitics: a buffer put in front of
# a single load pin stops on placement estimates laid under the extracted wires
# (EST-0104, inconsistent parasitics state), as the second round's delay cells did.
# The second round replays its own clock-pin, electrical, setup sizing and transmit pad
# hold steps here too.
if {$eco_round == 1} {
    source $out/eco_bypass_edits.tcl
    source $out/eco_clock_edits.tcl
    source $out/eco_shift_edits.tcl
    source $out/eco_electrical_edits.tcl
} else {
    source $out/eco2_clock_edits.tcl
    source $out/eco2_electrical_edits.tcl
    source $out/eco2_timing_edits.tcl
    source $out/eco2_ports_edits.tcl
}

# Placement estimates go under the extracted wires, so a net that the steps above or
# the repair below create has a wire: with extracted wires alone a new net had none. On
# the third pass the ECO's clock buffer drove 200 fF that its hold repair did not see
# (0.038 ns hold miss at sign-off), and a fanout buffer of repair_design drove 303 fF
# (capacitance miss in shift mode). A probe on the third routed database read the same
# worst slacks with and without the estimates underneath. A net whose pins the steps
# above changed keeps its extracted wires from before the change.
estimate_parasitics -placement
foreach corner $flow_corners {
    read_spef -corner $corner $out/${eco_name}_$corner.spef
}

# REPAIR
# The second round repairs nothing here: its setup sizes and transmit pad delay cells
# were planned on the first round's extracted wires (flow/eco_timing.tcl,
# flow/eco_ports.tcl) and replayed above.
if {$eco_round == 1} {
    # The test_mode tree is constant under the case analysis, which repair_design passes over.
    # Delay cells stand only for hold, and most of them on shift paths that this session
    # does not time: on the third pass repair_design made a chain head's delay cell a plain
    # buffer, and the head missed shift hold by 0.159 ns after the ECO (runs/eco_first.rst).
    # They keep their size through the repair. In repair_design each delay cell has a
    # footprint of its own, so matching footprints keeps it: a dont_touch delay cell among
    # a net's loads stops repair_design when it buffers part of them (RSZ-3006).
    set delay_cells [get_cells -filter {ref_name =~ sg13g2_dlygate*} *]
    # The scan enable is constant under the functional constraints as well; its tree is
    # judged here, since the shift mode uses it (a fanout buffer on it drove 303 fF on the
    # third pass).
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -match_cell_footprint
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_dont_touch $delay_cells
    utl::info FLW 79 "[llength $delay_cells] delay cells kept through the setup repair"

    # The repair commands also leave placement estimates on some nets that end as they were,
    # and the kit's wire values put some signal nets at twice their extracted capacitance.
    # On the fifth pass the hold repair read 158 fF on a flop output in front of an SRAM data
    # input (73 fF extracted at the fast corner), took the input as met by 0.108 ns, and
    # sign-off found it 0.011 ns short. The extracted wires are read again before each
    # repair, and the leftovers are judged on them.
    proc eco_read_extracted {} {
        foreach corner $::flow_corners {
            read_spef -corner $corner $::out/${::eco_name}_$corner.spef
        }
    }
    eco_read_extracted
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
    unset_dont_touch $delay_cells
    eco_read_extracted
    repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_buffer_removal

    eco_read_extracted
    repair_hold_leftovers eco $eco_hold_margin
}

# PLACEMENT
# Decap cells within 10 um of a new or resized cell make room for it.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set decap_rows [dict create]
foreach inst [$block getInsts] {
    if {[string match decap_* [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend decap_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
# New cells may stand off the rows until they are legalized: the rows under and above
# the cell's lower edge are cleared.
set room [dbu 10.0]
set row_pitch [dbu $row_height]
set row_base [[$block getCoreArea] yMin]
set decap_removed 0
foreach inst $changed {
    set box [$inst getBBox]
    set base [expr {$row_base + (([$box yMin] - $row_base) / $row_pitch) * $row_pitch}]
    foreach y [list $base [expr {$base + $row_pitch}]] {
        if {![dict exists $decap_rows $y]} continue
        set kept {}
        foreach entry [dict get $decap_rows $y] {
            lassign $entry x0 x1 decap
            if {$x1 > [$box xMin] - $room && $x0 < [$box xMax] + $room} {
                odb::dbInst_destroy $decap
                incr decap_removed
            } else {
                lappend kept $entry
            }
        }
        dict set decap_rows $y $kept
    }
}

# Unchanged cells are locked while the new and resized ones are legalized into the room
# that the cleared decap left, so that no routed cell moves under kept wires. The first
# tries left every cell free: legalization moved neighbours, and the router's Metal1 and
# Metal2 spacing violations did not fall (runs/eco_first.rst). With every unchanged
# cell locked and the decap still in place, a resized cell found no room (DPL-0036); if
# legalization fails here all the same, it runs again with every cell free.
pull_out_of_free_region
set changed_names [dict create]
foreach inst $changed {
    dict set changed_names [$inst getName] 1
}
# In the second round, standard cells within 10 um of a new or resized cell stay free as
# well, so that a new cell at a crowded place (an SRAM pin with no decap near it) moves
# its neighbours aside instead of being carried hundreds of um away; their nets are
# rerouted below (runs/signoff_seventeenth.rst). The first round changes a thousand cells
# and more, which this search over every cell would take too long for, and its locked
# legalization failed on the twelfth and seventeenth passes; it is not changed here.
set near_names [dict create]
set near_of {}
if {$eco_round == 2} {
    set near_of $changed
}
foreach inst $near_of {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE"} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] > [$box xMin] - $room && [$other_box xMin] < [$box xMax] + $room &&
            [$other_box yMax] > [$box yMin] - $room && [$other_box yMin] < [$box yMax] + $room} {
            dict set near_names [$other getName] 1
        }
    }
}
utl::info FLW 96 "[dict size $near_names] cells near the new and resized ones left free"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]] && ![dict exists $near_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[catch {detailed_placement} message]} {
    utl::warn FLW 76 "legalization with unchanged cells locked failed ($message); every cell free"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
} else {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# A decap cell that legalization moved would land its Metal1 on kept wires: it goes.
set touched_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location orient
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
        if {[string match decap_* $name]} {
            odb::dbInst_destroy $inst
            incr decap_removed
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $touched_nets} {
            lappend touched_nets $net
        }
    }
}
# Nets that lost a load to a new buffer are among the new cells' nets; the nets of a
# delay bypass changed loads without a new cell.
foreach name $::eco_reroute_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ni $touched_nets} {
        lappend touched_nets $net
    }
}
set destroyed 0
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::info FLW 74 "$decap_removed decap cells made room; wires of $destroyed nets removed for rerouting"
global_route -end_incremental -congestion_report_file $reports/congestion_${eco_name}.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/${eco_name}_drc.rpt -drc_report_iter_step 10 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 2} {
    repair_antennas
    detailed_route -output_drc $reports/${eco_name}_drc.rpt -drc_report_iter_step 10 -verbose 1
    incr rounds
}
check_antennas -report_file $reports/${eco_name}_antennas.txt

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins $block
write_db $out/$eco_name.odb
