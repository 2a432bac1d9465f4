source flow/settings.tcl
source flow/common.tcl

set out $::env(OUT)
set reports $::env(REPORTS)

read_db $out/scan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# GRID OVER THE L
lassign [core_outline $block] x0 y0
lassign [core_bend $block] bend_x bend_y
set core [$block getCoreArea]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]

set halo_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend halo_boxes [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
            [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
    }
}

# A node on a macro or its halo moves in steps of 5 um along the four axes, and the
# nearest free spot inside the L wins.
proc free {x y} {
    global halo_boxes x0 y0 x1 y1 bend_x bend_y
    if {$x <= $x0 || $x >= $x1 - 20.0 || $y <= $y0 || $y >= $y1 - 5.0} {
        return 0
    }
    if {$x > $bend_x - 20.0 && $y > $bend_y - 5.0} {
        return 0
    }
    foreach box $halo_boxes {
        lassign $box left bottom right top
        if {$x > $left - 20.0 && $x < $right && $y > $bottom - 5.0 && $y < $top} {
            return 0
        }
    }
    return 1
}

proc free_spot {x y} {
    for {set step 0.0} {$step < 600.0} {set step [expr {$step + 5.0}]} {
        foreach {dx dy} {0 0 -1 0 1 0 0 -1 0 1} {
            set new_x [expr {$x + $dx * $step}]
            set new_y [expr {$y + $dy * $step}]
            if {[free $new_x $new_y]} {
                return [list $new_x $new_y]
            }
        }
    }
    return ""
}

# SPARE GROUPS
# Seven cells a group, enough for a small logic fix with one register. Every input is
# tied low, the flop is held in reset, and the outputs stay open.
set group_cells {
    nand2a sg13g2_nand2_1
    nand2b sg13g2_nand2_1
    nor2a sg13g2_nor2_1
    nor2b sg13g2_nor2_1
    inv sg13g2_inv_1
    mux2 sg13g2_mux2_1
    flop sg13g2_sdfrbpq_1
}

set map [open $reports/spare_cells.txt w]
puts $map [format "%-6s %9s %9s  %-24s %s" group "x um" "y um" cell instance]
set group 0
set spares 0
set protected {}
for {set y [expr {$y0 + $spare_pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$x0 + $spare_pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $spare_pitch}]} {
        if {$x > $bend_x && $y > $bend_y} continue
        set spot [free_spot $x $y]
        if {$spot eq ""} {
            error "no free spot for the spare group at $x $y"
        }
        lassign $spot spot_x spot_y

        set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] spare_${group}_tie]
        set tie_net [odb::dbNet_create $block spare_${group}_low]
        [$tie findITerm [lindex $tie_low 1]] connect $tie_net
        $tie setLocation [dbu $spot_x] [dbu $spot_y]
        $tie setPlacementStatus PLACED
        lappend protected $tie

        set offset 0.0
        foreach {kind master} $group_cells {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$kind]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            set offset [expr {$offset + [um [[$inst getMaster] getWidth]]}]
            $inst setLocation [dbu [expr {$spot_x + $offset}]] [dbu $spot_y]
            $inst setPlacementStatus PLACED
            # The tree builder stops on a flop that may not be touched, so only the
            # gates are protected.
            if {$kind ne "flop"} {
                lappend protected $inst
            }
            incr spares
        }
        incr group
    }
}

# LEGALIZE
# Supplies are joined first, since global connection skips cells that may not be touched.
detailed_placement
check_placement -verbose
global_connect
foreach inst $protected {
    $inst setDoNotTouch 1
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        regexp {^spare_([0-9]+)_} [$inst getName] -> number
        puts $map [format "%-6d %9.2f %9.2f  %-24s %s" $number [um $x] [um $y] [[$inst getMaster] getName] [$inst getName]]
    }
}
close $map

set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    incr cells
}
utl::info FLW 20 [format "%d spare groups, %d spare cells, %.2f %% of %d cells" $group $spares \
    [expr {100.0 * $spares / $cells}] $cells]

write_db $out/spares.odb
