# UNITS AND GRIDS
proc um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Snapping works in database units, so that grid multiples stay exact.
proc snap_up {value grid} {
    set step [dbu $grid]
    return [um [expr {int(ceil(double([dbu $value]) / $step)) * $step}]]
}

proc snap_down {value grid} {
    set step [dbu $grid]
    return [um [expr {int(floor(double([dbu $value]) / $step)) * $step}]]
}

# The L's outline from the floorplan, and its inner corner, in microns.
proc core_outline {block} {
    set property [odb::dbStringProperty_find $block core_outline]
    if {$property eq "NULL"} {
        error "the database has no core outline from the floorplan"
    }
    return [$property getValue]
}

proc core_bend {block} {
    return [lrange [core_outline $block] 6 7]
}

# PADS
set supply_pads {VDD u_vdd VSS u_vss IOVDD u_iovdd IOVSS u_iovss}

# The pad cell behind a port, or the edge's own supply pad.
proc pad_instance {edge name} {
    global supply_pads
    set block [ord::get_db_block]
    if {[dict exists $supply_pads $name]} {
        set edge [lindex [split $edge _] 0]
        set inst [$block findInst u_supply_$edge.[dict get $supply_pads $name]]
        if {$inst eq "NULL"} {
            error "no $name pad for the $edge edge"
        }
        return [$inst getName]
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "pad order names $name, which is no port"
    }
    foreach iterm [[$term getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "port $name reaches no pad cell"
}

# An IOVDD pad breaks the contact spacing rule against anything on its right-hand side
# (its own +x) but an output pad or a gap.
proc check_supply_pad_neighbours {block} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_IOPadIOVdd"} continue
        set box [$inst getBBox]
        switch [$inst getOrient] {
            R0 - MX { set probe [list [expr {[$box xMax] + 1}] [expr {([$box yMin] + [$box yMax]) / 2}]] }
            R180 - MY { set probe [list [expr {[$box xMin] - 1}] [expr {([$box yMin] + [$box yMax]) / 2}]] }
            R90 - MXR90 { set probe [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 1}]] }
            default { set probe [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 1}]] }
        }
        foreach other [$block getInsts] {
            set master [$other getMaster]
            if {![$master isPad] || [string match sg13g2_Filler* [$master getName]]} continue
            set other_box [$other getBBox]
            lassign $probe x y
            if {$x < [$other_box xMin] || $x > [$other_box xMax] || $y < [$other_box yMin] || $y > [$other_box yMax]} continue
            if {![string match sg13g2_IOPadOut* [$master getName]] && ![string match bondpad* [$master getName]]} {
                error "[$inst getName] abuts [$other getName] ([$master getName]) on its right-hand side"
            }
        }
    }
}

proc global_connections {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    add_global_connection -net VDD -pin_pattern {^vdd$} -power
    add_global_connection -net VSS -pin_pattern {^vss$} -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
}

# The nets between the pad cells and the ports carry board loads that no repair can
# change. The pad cells themselves are in the dont-use list, so they keep their sizes.
proc protect_pads {block} {
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {[$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
        }
    }
}

# MACROS
# The port of a macro comes from its path (u_tsi_w, u_drop_buffer_e). The connection
# tables (add_steer's g_table[0..3]) name no port, and the RTL numbers West's banks
# first, so macros without a port go West and East in name order.
proc macro_groups {block} {
    set kinds {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
    set groups [dict create west {} east {}]
    foreach kind $kinds {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $kind} {
                lappend found [$inst getName]
            }
        }
        set unnamed {}
        foreach name [lsort $found] {
            if {[regexp {(^|\.)u_\w*_(w|west)(\.|$)} $name]} {
                dict lappend groups west $name
            } elseif {[regexp {(^|\.)u_\w*_(e|east)(\.|$)} $name]} {
                dict lappend groups east $name
            } else {
                lappend unnamed $name
            }
        }
        set half [expr {[llength $unnamed] / 2}]
        foreach name [lrange $unnamed 0 [expr {$half - 1}]] {
            dict lappend groups west $name
        }
        foreach name [lrange $unnamed $half end] {
            dict lappend groups east $name
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $kinds} {
            error "macro [$inst getName] of [[$inst getMaster] getName] has no place in the plan"
        }
    }
    return $groups
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Shelves take the two groups' macros in turn, each on the first shelf with room: West
# from the left end, East from the right end. Every macro keeps its halo on both sides.
proc pack_shelves {groups left right} {
    global macro_halo
    set room [expr {$right - $left}]
    set order {}
    set west [dict get $groups west]
    set east [dict get $groups east]
    for {set index 0} {$index < max([llength $west], [llength $east])} {incr index} {
        if {$index < [llength $west]} { lappend order west [lindex $west $index] }
        if {$index < [llength $east]} { lappend order east [lindex $east $index] }
    }
    set shelves {}
    foreach {side name} $order {
        lassign [macro_size $name] width height
        set need [expr {$width + 2 * $macro_halo}]
        set placed 0
        for {set index 0} {$index < [llength $shelves]} {incr index} {
            set shelf [lindex $shelves $index]
            if {[dict get $shelf used] + $need <= $room} {
                dict lappend shelf $side $name
                dict set shelf used [expr {[dict get $shelf used] + $need}]
                dict set shelf height [expr {max([dict get $shelf height], $height)}]
                lset shelves $index $shelf
                set placed 1
                break
            }
        }
        if {!$placed} {
            if {$need > $room} {
                return {}
            }
            lappend shelves [dict create west {} east {} used $need height $height]
            set shelf [lindex $shelves end]
            dict lappend shelf $side $name
            lset shelves end $shelf
        }
    }
    return $shelves
}

# Depth of the shelves below the free region's edge, channels and halos included.
proc shelf_depth {shelves} {
    global macro_halo macro_channel
    set depth 0.0
    set index 0
    foreach shelf $shelves {
        set depth [expr {$depth + [dict get $shelf height]}]
        if {$index > 0} {
            set depth [expr {$depth + ($index % 2 ? $macro_channel : 2 * $macro_halo)}]
        }
        incr index
    }
    return $depth
}

# The macros are spread over as many shelves as packing needed. Each port's macros go,
# widest first, to the shelf where that port's half has the least width in use, so
# every shelf keeps gaps wide enough to route and place logic between its macros.
proc balance_shelves {shelves} {
    set balanced {}
    foreach shelf $shelves {
        lappend balanced [dict create west {} east {} used_west 0.0 used_east 0.0 height 0.0]
    }
    foreach side {west east} {
        set names {}
        foreach shelf $shelves {
            foreach name [dict get $shelf $side] {
                lappend names [list [lindex [macro_size $name] 0] $name]
            }
        }
        foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $names]] {
            lassign $entry width name
            set best 0
            for {set index 1} {$index < [llength $balanced]} {incr index} {
                if {[dict get [lindex $balanced $index] used_$side] < [dict get [lindex $balanced $best] used_$side]} {
                    set best $index
                }
            }
            set shelf [lindex $balanced $best]
            dict lappend shelf $side $name
            dict set shelf used_$side [expr {[dict get $shelf used_$side] + $width}]
            dict set shelf height [expr {max([dict get $shelf height], [lindex [macro_size $name] 1])}]
            lset balanced $best $shelf
        }
    }
    return $balanced
}

# Shelves stack from the core's south edge upwards. Even shelves (first, third) are
# mirrored with their pins up; the second stands upright, pins down, facing the first
# across a logic channel, and back to back with the third. The West macros of a shelf
# share its left half and the East ones its right half, with equal gaps between them.
proc place_shelves {shelves left right bottom} {
    global macro_halo macro_channel
    set middle [expr {($left + $right) / 2.0}]
    set base $bottom
    set index 0
    foreach shelf $shelves {
        set height [dict get $shelf height]
        set mirrored [expr {$index % 2 == 0}]
        if {$index > 0} {
            set base [expr {$base + ($mirrored ? 2 * $macro_halo : $macro_channel)}]
        }
        foreach side {west east} start [list $left $middle] end [list $middle $right] {
            set names [dict get $shelf $side]
            set gap [expr {($end - $start - [dict get $shelf used_$side]) / ([llength $names] + 1)}]
            set x [expr {$start + $gap}]
            foreach name $names {
                place_one $name $x $base $height $mirrored
                set x [expr {$x + [lindex [macro_size $name] 0] + $gap}]
            }
        }
        set base [expr {$base + $height}]
        incr index
    }
    return $base
}

# An upright macro hangs from the shelf's top edge; a mirrored one stands on its bottom.
proc place_one {name x base shelf_height mirrored} {
    global site_width row_height
    set inst [[ord::get_db_block] findInst $name]
    lassign [macro_size $name] width height
    set x [snap_down $x $site_width]
    if {$mirrored} {
        set y [snap_up $base $row_height]
        $inst setOrient MX
    } else {
        set y [snap_down [expr {$base + $shelf_height - $height}] $row_height]
        $inst setOrient R0
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# The channel between facing shelves keeps half its rows free for the macros' own
# logic and the nets that leave through it. A gap between two macros of a shelf that is
# too narrow for logic is closed.
proc block_channels {block shelves left right bottom} {
    global macro_halo macro_channel
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set base $bottom
    set index 0
    foreach shelf $shelves {
        if {$index % 2} {
            create_blockage -region [list [expr {$left + $macro_halo}] $base [expr {$right - $macro_halo}] \
                [expr {$base + $macro_channel}]] -max_density 50
            set base [expr {$base + $macro_channel}]
        } elseif {$index > 0} {
            set base [expr {$base + 2 * $macro_halo}]
        }
        set base [expr {$base + [dict get $shelf height]}]
        incr index
    }
    foreach box $macros {
        foreach other $macros {
            if {$other eq $box} continue
            set gap [expr {[um [$other xMin]] - [um [$box xMax]]}]
            if {$gap <= 0 || $gap > 2 * $macro_halo + 40.0} continue
            set low [um [expr {max([$box yMin], [$other yMin])}]]
            set high [um [expr {min([$box yMax], [$other yMax])}]]
            if {$high <= $low} continue
            create_blockage -region [list [um [$box xMax]] $low [um [$other xMin]] $high]
        }
    }
}

# SCAN
proc connect_scan_pins {block} {
    set enable_net NULL
    foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            set enable_net [[$inst findITerm p2c] getNet]
        }
    }
    if {$enable_net eq "NULL"} {
        error "the scan_en pad drives no net"
    }
    set count 0
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set enable [$inst findITerm SCE]
            $enable disconnect
            $enable connect $enable_net
            incr gates
            continue
        }
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
        set enable [$inst findITerm SCE]
        set data [$inst findITerm SCD]
        $enable disconnect
        $enable connect $enable_net
        $data disconnect
        $data connect [[$inst findITerm Q] getNet]
        incr count
    }
    utl::info FLW 3 "$count scan flops take SCE from [$enable_net getName] and SCD from their own output"
    utl::info FLW 4 "$gates clock gates take their test enable from [$enable_net getName]"
}
