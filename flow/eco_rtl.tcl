# ADD CHANNEL COMPARE GATE ON THE ROUTED DATABASE
# The thirteenth pass's second-round database takes the change of rtl/tsi.v that lets a
# follower compare its head cell with its leader's only while it holds that cell and the
# cell stays the head (compare_valid). Each of the twelve channels gets four cells: an
# OR4 of its cell count, a NOR2B of that with the input of cut_flush (head_moves), and an
# AND2 in front of the D pin of each of behind and level. The new cells are legalized
# with every other cell locked where there is room, and only their nets are rerouted.
set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl
source flow/repair.tcl

set out $::env(OUT)
set reports $::env(REPORTS)

read_db $out/eco2.odb
set block [ord::get_db_block]
set db [ord::get_db]
timing_setup

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# FILL OUT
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
utl::info FLW 90 "$fills fill cells removed"
global_route -start_incremental

# CELLS
# The database keeps the netlist's brackets escaped in instance names.
proc eco_rtl_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "flow/eco_rtl.tcl: no instance $name"
    }
    return $inst
}

proc eco_rtl_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "flow/eco_rtl.tcl: [$inst getName]/$pin is not connected"
    }
    return $net
}

# A new cell stands on its first load until legalization finds its site.
proc eco_rtl_cell {master name pins site} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "flow/eco_rtl.tcl: $name exists, the database already holds the change"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set location [$site getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    return $inst
}

set new_cells {}
foreach port {w e} {
    set core u_core.u_tsi_$port
    for {set channel 0} {$channel < 6} {incr channel} {
        set prefix $core.g_channel\[$channel\]
        set behind [eco_rtl_inst "$prefix.behind\$_DFF_PN0_"]
        set level [eco_rtl_inst "$prefix.level\$_DFF_PN0_"]
        set moves [eco_rtl_pin_net [eco_rtl_inst "$prefix.cut_flush\$_DFF_PN0_"] D]
        set held_bits {}
        for {set bit 0} {$bit < 4} {incr bit} {
            lappend held_bits [eco_rtl_pin_net [eco_rtl_inst "$core.cells_bus\[[expr {4 * $channel + $bit}]\]\$_DFFE_PN0P_"] Q]
        }
        set behind_next [eco_rtl_pin_net $behind D]
        set level_next [eco_rtl_pin_net $level D]

        set tag eco_rtl_$port$channel
        set held [odb::dbNet_create $block ${tag}_held]
        set valid [odb::dbNet_create $block ${tag}_valid]
        set behind_gated [odb::dbNet_create $block ${tag}_behind]
        set level_gated [odb::dbNet_create $block ${tag}_level]
        [$behind findITerm D] disconnect
        [$behind findITerm D] connect $behind_gated
        [$level findITerm D] disconnect
        [$level findITerm D] connect $level_gated

        lappend new_cells [eco_rtl_cell sg13g2_or4_1 ${tag}_held_or \
            [list A [lindex $held_bits 0] B [lindex $held_bits 1] C [lindex $held_bits 2] D [lindex $held_bits 3] X $held] $behind]
        # The NOR2B stands at the driver of head_moves, which also feeds a clock gate's
        # enable: placed at behind, its input wire slowed that enable, which sign-off
        # found 0.023 ns short of setup on the fifteenth pass.
        set moves_driver NULL
        foreach iterm [$moves getITerms] {
            if {[$iterm isOutputSignal]} {
                set moves_driver [$iterm getInst]
            }
        }
        if {$moves_driver eq "NULL"} {
            error "flow/eco_rtl.tcl: [$moves getName] has no driver"
        }
        lappend new_cells [eco_rtl_cell sg13g2_nor2b_1 ${tag}_valid_nor [list A $moves B_N $held Y $valid] $moves_driver]
        lappend new_cells [eco_rtl_cell sg13g2_and2_1 ${tag}_behind_and [list A $behind_next B $valid X $behind_gated] $behind]
        lappend new_cells [eco_rtl_cell sg13g2_and2_1 ${tag}_level_and [list A $level_next B $valid X $level_gated] $level]
    }
}
utl::info FLW 91 "[llength $new_cells] cells added in front of 24 register inputs"

# FANOUT OF THE CELL COUNT
# Liberty allows a fanout of 8, and ten count bits of the thirteenth pass already drove
# 8 pins, so the OR4 made 9. A buffer at the OR4 then drives the OR4 and the bit's scan
# link (an SCD pin or the delay cell in front of one), which functional mode does not
# time and which shift mode times at 25 MHz. Antenna diodes count as capacitance only.
proc eco_rtl_feeds_scan_only {inst} {
    set net [[$inst findITerm X] getNet]
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
            return 0
        }
    }
    return 1
}

set fanout_limit 8
set buffers 0
foreach or4 $new_cells {
    if {[[$or4 getMaster] getName] ne "sg13g2_or4_1"} continue
    foreach pin {A B C D} {
        set iterm [$or4 findITerm $pin]
        set net [$iterm getNet]
        set sinks {}
        set link NULL
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL"} continue
            lappend sinks $load
            if {[[$load getMTerm] getName] eq "SCD"} {
                set link $load
            } elseif {$link eq "NULL" && [string match sg13g2_dlygate* [$master getName]] && [eco_rtl_feeds_scan_only [$load getInst]]} {
                set link $load
            }
        }
        if {[llength $sinks] <= $fanout_limit} continue
        if {$link eq "NULL"} {
            error "flow/eco_rtl.tcl: [$net getName] drives [llength $sinks] pins and no scan link"
        }
        set name [$or4 getName]_$pin
        set tap [odb::dbNet_create $block ${name}_tap]
        $iterm disconnect
        $iterm connect $tap
        $link disconnect
        $link connect $tap
        lappend new_cells [eco_rtl_cell sg13g2_buf_1 ${name}_buf [list A $net X $tap] $or4]
        incr buffers
    }
}
utl::info FLW 94 "$buffers count bits over the fanout limit buffered"

# PLACEMENT
# Decap cells within 10 um of a new cell make room for it, on the rows under and above
# its lower edge.
set decap_rows [dict create]
foreach inst [$block getInsts] {
    if {[string match decap_* [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend decap_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set room [dbu 10.0]
set row_pitch [dbu $row_height]
set row_base [[$block getCoreArea] yMin]
set decap_removed 0
foreach inst $new_cells {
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

pull_out_of_free_region
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[catch {detailed_placement} message]} {
    utl::warn FLW 92 "legalization with unchanged cells locked failed ($message); every cell free"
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
set destroyed 0
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::info FLW 93 "$decap_removed decap cells made room; wires of $destroyed nets removed for rerouting"

# TIMING OF THE GATED INPUTS
# Placement estimates, ahead of routing, for the paths through the new cells.
estimate_parasitics -placement
set handle [open $reports/eco_rtl_paths.txt w]
foreach corner $flow_corners {
    puts $handle [format "%-5s worst setup %8.3f ns  worst hold %8.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
close $handle
set gated [get_pins -of_objects [get_cells eco_rtl_*_and] -filter "direction == output"]
report_checks -through $gated -path_delay max -group_path_count 3 -digits 3 >> $reports/eco_rtl_paths.txt
report_checks -through $gated -path_delay min -group_path_count 3 -digits 3 >> $reports/eco_rtl_paths.txt
global_route -end_incremental -congestion_report_file $reports/congestion_eco_rtl.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_rtl_drc.rpt -drc_report_iter_step 10 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 2} {
    repair_antennas
    detailed_route -output_drc $reports/eco_rtl_drc.rpt -drc_report_iter_step 10 -verbose 1
    incr rounds
}
check_antennas -report_file $reports/eco_rtl_antennas.txt

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins $block
write_db $out/eco_rtl.odb
