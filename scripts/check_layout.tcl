source flow/settings.tcl
source flow/common.tcl

# TARGETS
set spec_utilization 0.53
set spec_tolerance 0.03      ;# placement buffers, ties, clock tree and spares may add up to this
set spec_free_fraction [expr {1.0 / 3.0}]
set spec_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set spec_grid_layers {TopMetal1 TopMetal2}
set spec_spare_share 0.015
set spec_spare_reach 150.0
set spec_chains {
    0 core_clk   {fab_in_data[0]} {fab_out_data[0]}
    1 core_clk   {fab_in_data[1]} {fab_out_data[1]}
    2 core_clk   {fab_in_data[2]} {fab_out_data[2]}
    3 core_clk   {fab_in_data[3]} {fab_out_data[3]}
    4 core_clk   {fab_in_data[4]} {fab_out_data[4]}
    5 fab_in_clk {fab_in_data[5]} {fab_out_data[5]}
    6 w_rx_clk   {w_rx_data[0]}   {w_tx_data[0]}
    7 e_rx_clk   {e_rx_data[0]}   {e_tx_data[0]}
}
set core_chains {0 1 2 3 4}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$design/final.odb"}]
if {![file readable $database]} {
    puts "FAIL database: cannot read $database"
    puts "0 passed, 1 failed"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL"} {
    puts "FAIL database: $database holds no design"
    puts "0 passed, 1 failed"
    exit 1
}

# VERDICTS
# Each check sets problems and detail. An error inside a check is a failure of that
# check, so that nothing it could not read passes.
set failures 0
set passes 0
proc check {name body} {
    global failures passes problems detail
    set problems {}
    set detail ""
    if {[catch {uplevel #0 $body} message]} {
        set problems [concat [list "could not be checked: $message"] $problems]
    }
    if {[llength $problems]} {
        incr failures
        puts [string trimright "FAIL $name $detail"]
        foreach problem [lrange $problems 0 9] {
            puts "     $problem"
        }
        if {[llength $problems] > 10} {
            puts "     and [expr {[llength $problems] - 10}] more"
        }
    } else {
        incr passes
        puts [string trimright "PASS $name $detail"]
    }
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

proc position {box} {
    return [format "(%.2f, %.2f)" [um [$box xMin]] [um [$box yMin]]]
}

proc physical_only {master} {
    return [regexp {^sg13g2_(fill|decap|antenna)|tap} [$master getName]]
}

proc is_spare {inst} {
    return [string match spare_*_* [$inst getName]]
}

# The driving pin of a net: an output pin, or an input port.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return $bterm
        }
    }
    return NULL
}

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

proc is_inverter {master} {
    return [string match sg13g2_inv_* [$master getName]]
}

# Follows a net back through buffers and inverters to the pin that sources it. The
# result is the pin (NULL where the net has no driver) and the number of inversions.
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set pin [driver $net]
        if {$pin eq "NULL" || [string match *dbBTerm* $pin]} {
            return [list $pin $inversions]
        }
        set master [[$pin getInst] getMaster]
        if {![is_buffer $master] && ![is_inverter $master]} {
            return [list $pin $inversions]
        }
        if {[is_inverter $master]} {
            incr inversions
        }
        set net [[[$pin getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list NULL $inversions]
        }
    }
    error "a chain of buffers from [$net getName] is more than 64 deep"
}

proc pin_name {pin} {
    if {$pin eq "NULL"} {
        return "nothing"
    }
    if {[string match *dbBTerm* $pin]} {
        return "port [$pin getName]"
    }
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName] ([[[$pin getInst] getMaster] getName])"
}

# The net that a pad cell brings in from a port.
proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad] && [$inst findITerm p2c] ne "NULL"} {
            set net [[$inst findITerm p2c] getNet]
            if {$net eq "NULL"} {
                error "the pad of $name drives no net"
            }
            return $net
        }
    }
    error "port $name reaches no input pad"
}

# The layers and boxes of a routed wire, one item per segment or via.
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc sbox_layers {box} {
    if {![$box isVia]} {
        return [list [[$box getTechLayer] getName]]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# GEOMETRY
set inner_low [expr {$bondpad_size + $sealring_offset + $pad_depth}]
set inner_high [expr {[um [[$block getDieArea] xMax]] - $inner_low}]
set inner_size [expr {$inner_high - $inner_low}]
set outline_readable [expr {![catch {core_outline $block} outline]}]
if {$outline_readable} {
    lassign $outline x0 y0 x1 - - - bend_x bend_y - y1
    set core_area [expr {($x1 - $x0) * ($bend_y - $y0) + ($bend_x - $x0) * ($y1 - $bend_y)}]
}

proc inside_l {box} {
    global x0 y0 x1 y1 bend_x bend_y
    set xl [um [$box xMin]]
    set yl [um [$box yMin]]
    set xh [um [$box xMax]]
    set yh [um [$box yMax]]
    return [expr {$xl >= $x0 - 1e-6 && $yl >= $y0 - 1e-6 && $xh <= $x1 + 1e-6 && $yh <= $y1 + 1e-6
                  && !($xh > $bend_x + 1e-6 && $yh > $bend_y + 1e-6)}]
}

# DIE
# The fullest edge's pads abut between the corner cells, with the bond pad and the seal
# ring outside them.
check "die" {
    set die [$block getDieArea]
    set side [um [$die xMax]]
    set edge_length [dict create west 0.0 east 0.0 south 0.0 north 0.0]
    set corner_size 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "sg13g2_Corner"} {
            set corner_size [um [$master getHeight]]
        }
        if {![string match sg13g2_IOPad* [$master getName]]} continue
        set box [$inst getBBox]
        set distances [dict create \
            west [um [$box xMin]] east [expr {$side - [um [$box xMax]]}] \
            south [um [$box yMin]] north [expr {[um [$die yMax]] - [um [$box yMax]]}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        dict set edge_length $edge [expr {[dict get $edge_length $edge] + [um [$master getWidth]]}]
    }
    set fullest [tcl::mathfunc::max {*}[dict values $edge_length]]
    set needed [expr {2.0 * ($bondpad_size + $sealring_offset + $corner_size) + $fullest + $supply_filler_width}]
    if {$corner_size == 0.0} {
        lappend problems "no corner cells"
    }
    if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [$die yMax]} {
        lappend problems [format "the die is %.2f x %.2f um, not a square from the origin" \
            [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]]]
    }
    if {abs($side - $needed) > 0.005} {
        lappend problems [format "the side is %.2f um, the pad ring needs %.2f um" $side $needed]
    }
    set detail [format "(%.2f um square, pads %s um per edge)" $side \
        [join [lmap {edge length} $edge_length {format "%s %.0f" $edge $length}] ", "]]
}

# UTILIZATION
# Logic is every standard cell but fill, decap, tap and antenna diodes; buffers, ties,
# the clock tree and the spares count. The share with fill and decap is reported too.
check "utilization" {
    if {!$outline_readable} {
        error $outline
    }
    set logic_area 0.0
    set physical_area 0.0
    set macro_area 0.0
    set logic_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isPad] || [$master isCover]} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {![$inst isPlaced]} {
            lappend problems "[$inst getName] is not placed"
        } elseif {![inside_l [$inst getBBox]]} {
            lappend problems "[$inst getName] at [position [$inst getBBox]] is outside the L"
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[physical_only $master]} {
            set physical_area [expr {$physical_area + $area}]
        } else {
            set logic_area [expr {$logic_area + $area}]
            incr logic_count
        }
    }
    foreach row [$block getRows] {
        if {![inside_l [$row getBBox]]} {
            lappend problems "row [$row getName] leaves the L"
        }
    }
    if {$logic_count == 0} {
        lappend problems "no standard cells"
    }
    set utilization [expr {($logic_area + $macro_area) / $core_area}]
    set filled [expr {($logic_area + $physical_area + $macro_area) / $core_area}]
    if {abs($utilization - $spec_utilization) > $spec_tolerance} {
        lappend problems [format "logic and macros fill %.1f %% of the L, against %.0f %% within %.0f points" \
            [expr {100 * $utilization}] [expr {100 * $spec_utilization}] [expr {100 * $spec_tolerance}]]
    }
    set detail [format "(%.1f %% logic and macros, %.1f %% with fill and decap; logic %.0f um2 in %d cells, fill and decap %.0f um2, macros %.0f um2, L %.0f um2)" \
        [expr {100 * $utilization}] [expr {100 * $filled}] $logic_area $logic_count $physical_area $macro_area $core_area]
}

# ROUTED WIRES
# One pass over every net's wires serves the free region and the layer checks.
set wire_error ""
set signal_shapes 0
set signal_nets 0
set routed_nets 0
set unrouted_nets {}
set wrong_layer_nets {}
set supply_wires {}
set free_signal_wires {}
if {$outline_readable} {
    set free_box [list [dbu $bend_x] [dbu $bend_y] [dbu $inner_high] [dbu $inner_high]]
    # Signal routes may use the channel between the L's outer edges and the pads.
    set clear_box [list [dbu $bend_x] [dbu $bend_y] [dbu $x1] [dbu $y1]]
}
if {[catch {
    if {!$outline_readable} {
        error $outline
    }
    lassign $clear_box cx0 cy0 cx1 cy1
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        set wire [$net getWire]
        if {$supply} {
            if {$wire ne "NULL"} {
                lappend supply_wires $net
            }
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins >= 2} {
            incr signal_nets
        }
        if {$wire eq "NULL" || [$wire isGlobalWire]} {
            if {$pins < 2} continue
            # Pad cells, bond pads and ports connect by abutment.
            set abutted 1
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![$master isPad] && ![$master isCover]} {
                    set abutted 0
                }
            }
            if {!$abutted && [llength [$net getSWires]] == 0} {
                lappend unrouted_nets [$net getName]
            }
            continue
        }
        incr routed_nets
        set bad {}
        foreach shape [wire_shapes $wire] {
            incr signal_shapes
            lassign $shape layers sx0 sy0 sx1 sy1
            foreach layer $layers {
                if {$layer ni $spec_signal_layers && $layer ni $bad} {
                    lappend bad $layer
                }
            }
            if {$sx0 < $cx1 && $cx0 < $sx1 && $sy0 < $cy1 && $cy0 < $sy1} {
                # Depth counts from the region's edges along the L.
                set depth [um [expr {min(min($sx1, $cx1) - $cx0, min($sy1, $cy1) - $cy0)}]]
                lappend free_signal_wires [list $depth [$net getName] \
                    [format "%s on %s at (%.2f, %.2f), %.2f um deep" [$net getName] [join $layers /] [um $sx0] [um $sy0] $depth]]
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach layer [sbox_layers $box] {
                    if {$layer ni $spec_signal_layers && $layer ni $bad} {
                        lappend bad $layer
                    }
                }
            }
        }
        if {[llength $bad]} {
            lappend wrong_layer_nets "[$net getName] on [join $bad {, }]"
        }
    }
} message]} {
    set wire_error $message
}

# FREE REGION
# It runs from the L's inner corner to the pads. Rows, cells, macros and special wires
# stay out of all of it, signal wires out of all but the channel beside the pads.
check "free region" {
    if {$wire_error ne ""} {
        error $wire_error
    }
    foreach {size axis} [list [expr {$inner_high - $bend_x}] wide [expr {$inner_high - $bend_y}] tall] {
        if {$size < $inner_size * $spec_free_fraction} {
            lappend problems [format "the free region is %.1f um %s, less than a third of %.1f um" $size $axis $inner_size]
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] {*}$free_box]} {
            lappend problems "row [$row getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isPad] || [[$inst getMaster] isCover]} continue
        if {[overlaps [$inst getBBox] {*}$free_box]} {
            lappend problems "instance [$inst getName] ([[$inst getMaster] getName]) at [position [$inst getBBox]]"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box {*}$free_box]} {
                    lappend problems "special wire of [$net getName] on [join [sbox_layers $box] /] at [position $box]"
                }
            }
        }
    }
    foreach net $supply_wires {
        foreach shape [wire_shapes [$net getWire]] {
            lassign $shape layers sx0 sy0 sx1 sy1
            lassign $free_box fx0 fy0 fx1 fy1
            if {$sx0 < $fx1 && $fx0 < $sx1 && $sy0 < $fy1 && $fy0 < $sy1} {
                lappend problems [format "wire of %s on %s at (%.2f, %.2f)" [$net getName] [join $layers /] [um $sx0] [um $sy0]]
            }
        }
    }
    set intruders {}
    foreach wire [lsort -real -decreasing -index 0 $free_signal_wires] {
        lappend problems "signal wire of [lindex $wire 2]"
        if {[lindex $wire 1] ni $intruders} {
            lappend intruders [lindex $wire 1]
        }
    }
    set detail [format "(%.1f x %.1f um, signal wires allowed east of %.2f and north of %.2f um; %d signal shapes of %d nets inside)" \
        [expr {$inner_high - $bend_x}] [expr {$inner_high - $bend_y}] $x1 $y1 [llength $free_signal_wires] [llength $intruders]]
}

# SPARE CELLS
# A group's tie cell holds its inputs and is no spare itself.
set spares {}
set spare_ties 0
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        incr spare_ties
    } else {
        lappend spares $inst
    }
}

check "spare share" {
    set counted 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master] || [$master isCover] || [string match sg13g2_Filler* [$master getName]]
            || [$master getName] eq "sg13g2_Corner"} continue
        incr counted
    }
    set groups {}
    foreach inst $spares {
        regexp {^spare_([^_]+)_} [$inst getName] - group
        if {$group ni $groups} {
            lappend groups $group
        }
        if {![$inst isPlaced]} {
            lappend problems "[$inst getName] is not placed"
        }
    }
    set share [expr {$counted ? double([llength $spares]) / $counted : 0.0}]
    if {[llength $spares] == 0} {
        lappend problems "no instance is named spare_<group>_<kind>"
    } elseif {$share < $spec_spare_share} {
        lappend problems [format "%d spare cells are %.2f %% of %d instances, under %.1f %%" \
            [llength $spares] [expr {100 * $share}] $counted [expr {100 * $spec_spare_share}]]
    }
    set detail [format "(%d spare cells in %d groups and %d spare ties, %.2f %% of %d instances without fill, decap, tap, antenna, pad filler, corner and bond pad)" \
        [llength $spares] [llength $groups] $spare_ties [expr {100 * $share}] $counted]
}

# Spares are binned on a grid as wide as the reach, so the nearest one within reach of a
# flop is in its own bin or the eight around it.
check "spare reach" {
    if {[llength $spares] == 0} {
        error "no spare cells"
    }
    set bin [dbu $spec_spare_reach]
    array unset bins
    foreach inst $spares {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) [list $x $y]
    }
    set flops 0
    set worst -1.0
    set worst_flop ""
    set far {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [is_spare $inst]} continue
        incr flops
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set column [expr {$x / $bin}]
        set line [expr {$y / $bin}]
        set best Inf
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {![info exists bins([expr {$column + $dx}],[expr {$line + $dy}])]} continue
                foreach point $bins([expr {$column + $dx}],[expr {$line + $dy}]) {
                    lassign $point sx sy
                    set distance [expr {hypot($sx - $x, $sy - $y)}]
                    if {$distance < $best} {
                        set best $distance
                    }
                }
            }
        }
        if {$best > $bin} {
            foreach inst_spare $spares {
                set spare_box [$inst_spare getBBox]
                set distance [expr {hypot(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x, ([$spare_box yMin] + [$spare_box yMax]) / 2 - $y)}]
                if {$distance < $best} {
                    set best $distance
                }
            }
            lappend far [format "%s at %s is %.1f um from the nearest spare cell" [$inst getName] [position $box] [um $best]]
        }
        if {$best > $worst} {
            set worst $best
            set worst_flop [$inst getName]
        }
    }
    if {$flops == 0} {
        lappend problems "no flops"
    }
    set problems [concat $problems $far]
    set detail [format "(%d flops, worst %s at %.1f um, limit %.0f um)" $flops $worst_flop [um $worst] $spec_spare_reach]
}

# LAYERS
check "signal layers" {
    if {$wire_error ne ""} {
        error $wire_error
    }
    set problems $wrong_layer_nets
    if {$routed_nets == 0} {
        lappend problems "no signal net is routed"
    }
    foreach name $unrouted_nets {
        lappend problems "$name is not routed"
    }
    set detail [format "(%d of %d nets routed, %d shapes, all on %s)" $routed_nets $signal_nets $signal_shapes [join $spec_signal_layers ,]]
}

# Metal1 carries the rails, Metal5 the stripes over the SRAMs and their halos, and the
# TopMetal layers the grid. Via stacks from the rails land on every layer between, so a
# via may use any layer up to TopMetal2, and so may a fill patch (DRCFILL) that touches a
# via of its own net.
check "supply layers" {
    set top_level [[$tech findLayer [lindex $spec_grid_layers end]] getRoutingLevel]
    set macro_boxes {}
    set halo [dbu $macro_halo]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set shapes 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set items {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                lappend items [list [sbox_layers $box] [$box isVia] [$box getWireShapeType] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[$net getWire] ne "NULL"} {
            foreach shape [wire_shapes [$net getWire]] {
                lassign $shape layers sx0 sy0 sx1 sy1
                lappend items [list $layers [expr {[llength $layers] > 1}] NONE $sx0 $sy0 $sx1 $sy1]
            }
        }
        set step [dbu 20.0]
        array unset via_bins
        foreach item $items {
            lassign $item layers via type sx0 sy0 sx1 sy1
            if {!$via} continue
            for {set bx [expr {$sx0 / $step}]} {$bx <= $sx1 / $step} {incr bx} {
                for {set by [expr {$sy0 / $step}]} {$by <= $sy1 / $step} {incr by} {
                    lappend via_bins($bx,$by) [list $layers $sx0 $sy0 $sx1 $sy1]
                }
            }
        }
        foreach item $items {
            incr shapes
            lassign $item layers via type sx0 sy0 sx1 sy1
            set where [format "%s %s %s at (%.2f, %.2f)" [$net getName] [expr {$via ? "via" : "shape"}] [join $layers /] [um $sx0] [um $sy0]]
            set above 0
            foreach layer $layers {
                set level [[$tech findLayer $layer] getRoutingLevel]
                if {$level == 0 || $level > $top_level} {
                    set above 1
                }
            }
            if {$above} {
                lappend problems "$where is above [lindex $spec_grid_layers end]"
                continue
            }
            if {$via} continue
            set layer [lindex $layers 0]
            if {$type eq "DRCFILL"} {
                set touched 0
                for {set bx [expr {$sx0 / $step}]} {$bx <= $sx1 / $step} {incr bx} {
                    for {set by [expr {$sy0 / $step}]} {$by <= $sy1 / $step} {incr by} {
                        if {![info exists via_bins($bx,$by)]} continue
                        foreach landing $via_bins($bx,$by) {
                            lassign $landing via_layers vx0 vy0 vx1 vy1
                            if {$layer in $via_layers && $sx0 <= $vx1 && $vx0 <= $sx1 && $sy0 <= $vy1 && $vy0 <= $sy1} {
                                set touched 1
                            }
                        }
                    }
                }
                if {$touched} continue
            }
            if {$layer in $spec_grid_layers} continue
            if {$layer eq "Metal1" && $type eq "FOLLOWPIN"} continue
            if {$layer eq "Metal5"} {
                set inside 0
                foreach macro $macro_boxes {
                    lassign $macro mx0 my0 mx1 my1
                    if {$sx0 >= $mx0 && $sx1 <= $mx1 && $sy0 >= $my0 && $sy1 <= $my1} {
                        set inside 1
                    }
                }
                if {$inside} continue
            }
            lappend problems $where
        }
    }
    if {$shapes == 0} {
        lappend problems "no supply shapes"
    }
    set detail [format "(%d shapes, grid %s, Metal5 over %d SRAMs with %.0f um halo)" \
        $shapes [join $spec_grid_layers /] [llength $macro_boxes] $macro_halo]
}

# SCAN
# Spare flops stay out of the chains and keep their pins tied.
set scan_flops {}
set other_flops {}
foreach inst [$block getInsts] {
    if {[is_spare $inst]} continue
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_*df* $name]} {
        lappend other_flops $inst
    }
}

# The scan enable reaches the flops through buffers, or through inverters in pairs.
check "scan enable" {
    set start [port_net scan_en]
    set enable_nets [dict create [$start getName] 0]
    set queue [list $start 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inversions]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![is_buffer $master] && ![is_inverter $master]} continue
            set output NULL
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            if {$output eq "NULL" || [dict exists $enable_nets [$output getName]]} continue
            set parity [expr {($inversions + [is_inverter $master]) % 2}]
            dict set enable_nets [$output getName] $parity
            lappend queue $output $parity
        }
    }
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && ![is_spare $inst]} {
            lappend gates $inst
        }
    }
    foreach inst [concat $scan_flops $gates] {
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName] has SCE open"
        } elseif {![dict exists $enable_nets [$net getName]]} {
            lappend problems "[$inst getName] takes SCE from [$net getName], not the scan enable"
        } elseif {[dict get $enable_nets [$net getName]]} {
            lappend problems "[$inst getName] takes SCE from [$net getName], the inverted scan enable"
        }
    }
    foreach inst $other_flops {
        lappend problems "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
    }
    if {[llength $scan_flops] == 0} {
        lappend problems "no scan flops"
    }
    set detail [format "(%d scan flops and %d clock gates on %d scan enable nets from %s)" \
        [llength $scan_flops] [llength $gates] [dict size $enable_nets] [$start getName]]
}

check "scan data" {
    set tied 0
    set looped 0
    foreach inst $scan_flops {
        set net [[$inst findITerm SCD] getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName] has SCD open"
            continue
        }
        lassign [source_of $net] pin
        if {$pin eq "NULL"} {
            lappend problems "[$inst getName] SCD on [$net getName] has no driver"
        } elseif {[string match *dbBTerm* $pin]} {
            continue
        } elseif {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
            lappend problems "[$inst getName] SCD is tied by [pin_name $pin]"
            incr tied
        } elseif {[$pin getInst] eq $inst} {
            lappend problems "[$inst getName] SCD is its own Q"
            incr looped
        }
    }
    set detail [format "(%d scan flops, %d SCD tied, %d SCD from their own Q)" [llength $scan_flops] $tied $looped]
}

# Chains are traced back from each tail buffer through the Q to SCD links to the head
# pad. Every flop of a chain must be clocked from the chain's own pad clock, through
# buffers, inverters and clock gates.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set pin [driver $net]
        if {$pin eq "NULL" || [string match *dbBTerm* $pin]} {
            return ""
        }
        set source [$pin getInst]
        set master [$source getMaster]
        if {[$master isPad]} {
            return $net
        }
        if {[is_buffer $master] || [is_inverter $master]} {
            set net [[$source findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
            set net [[$source findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# RTL instances of synchronizer modules, whose first stages may not end a chain.
proc synchronizer_instances {} {
    set files [glob -nocomplain [file join [file dirname [info script]] .. rtl *.v]]
    if {[llength $files] == 0} {
        error "no RTL found beside [info script] to name the synchronizers"
    }
    set text ""
    foreach file $files {
        set handle [open $file]
        append text [read $handle] "\n"
        close $handle
    }
    set modules [lmap {- name} [regexp -all -inline {\mmodule\s+(\w*sync\w*)} $text] {set name}]
    set instances {}
    foreach module $modules {
        foreach {- name} [regexp -all -inline "\\m$module\\s+(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\)\\s*)?(\\w+)\\s*\\(" $text] {
            lappend instances $name
        }
    }
    if {[llength $instances] == 0} {
        error "the RTL instantiates no synchronizer module"
    }
    return $instances
}

check "scan chains" {
    set synchronizers [synchronizer_instances]
    set scan_set [dict create]
    foreach inst $scan_flops {
        dict set scan_set [$inst getName] ""
    }
    set lengths {}
    set inversions_total 0
    foreach {index clock head tail} $spec_chains {
        set tail_inst [$block findInst "u_core.g_scan_tail\\\[$index\\\].u_tail"]
        if {$tail_inst eq "NULL"} {
            lappend problems "chain $index has no tail buffer u_core.g_scan_tail\[$index\].u_tail"
            lappend lengths 0
            continue
        }
        set head_net [port_net $head]
        set clock_net [port_net $clock]
        set chain {}
        set net [[$tail_inst findITerm A] getNet]
        set complete 0
        while {1} {
            if {$net eq "NULL"} {
                lappend problems "chain $index is open after [llength $chain] flops"
                break
            }
            if {$net eq $head_net} {
                set complete 1
                break
            }
            lassign [source_of $net] pin inversions
            incr inversions_total $inversions
            if {$pin ne "NULL" && ![string match *dbBTerm* $pin] && [[$pin getInst] findITerm p2c] eq $pin} {
                if {[$pin getNet] eq $head_net} {
                    set complete 1
                } else {
                    lappend problems "chain $index starts at [pin_name $pin], not the $head pad"
                }
                break
            }
            if {$pin eq "NULL" || [string match *dbBTerm* $pin] || [[$pin getMTerm] getName] ne "Q"
                || ![dict exists $scan_set [[$pin getInst] getName]]} {
                lappend problems "chain $index reaches [pin_name $pin] after [llength $chain] flops"
                break
            }
            set flop [$pin getInst]
            if {[dict get $scan_set [$flop getName]] ne ""} {
                lappend problems "chain $index meets [$flop getName] again, already in chain [dict get $scan_set [$flop getName]]"
                break
            }
            dict set scan_set [$flop getName] $index
            lappend chain $flop
            set net [[$flop findITerm SCD] getNet]
        }
        lappend lengths [llength $chain]
        if {!$complete} continue
        if {[llength $chain] == 0} {
            lappend problems "chain $index holds no flop"
            continue
        }
        set last [lindex $chain 0]
        set parts [split [$last getName] .]
        if {[llength $parts] > 1 && [lindex $parts end-1] in $synchronizers && [string match *stage1* [lindex $parts end]]} {
            lappend problems "chain $index ends at [$last getName], a synchronizer's first stage"
        }
        set strays 0
        foreach flop $chain {
            if {[clock_source $flop] ne $clock_net} {
                if {$strays < 3} {
                    lappend problems "[$flop getName] in chain $index is not clocked from $clock"
                }
                incr strays
            }
        }
        if {$strays > 3} {
            lappend problems "and [expr {$strays - 3}] more flops of chain $index not clocked from $clock"
        }
    }
    set missing 0
    dict for {name index} $scan_set {
        if {$index eq ""} {
            if {$missing < 5} {
                lappend problems "$name is in no chain"
            }
            incr missing
        }
    }
    if {$missing > 5} {
        lappend problems "[expr {$missing - 5}] more scan flops in no chain"
    }
    set core_lengths [lmap index $core_chains {lindex $lengths $index}]
    if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        lappend problems "the core chains are not balanced: [join $core_lengths {, }] flops"
    }
    set detail [format "(lengths %s, %d scan flops, %d in no chain, %d inverting links)" \
        [join $lengths /] [llength $scan_flops] $missing $inversions_total]
}

puts "$passes passed, $failures failed"
if {$failures} {
    exit 1
}
