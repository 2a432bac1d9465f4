source flow/settings.tcl
source flow/pad_order.tcl
source flow/common.tcl

set out $::env(OUT)
set views $out/views
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$out/final.odb"}]
file mkdir $views

read_db $source
set block [ord::get_db_block]

# PAD ORDER
# Each pad cell is given to the die edge nearest its centre and named by the net on its
# bond pad, the port or the supply. West and east run from south to north, south and
# north from west to east, as in the pad order, and each edge must match it.
set die [$block getDieArea]
set found [dict create west {} east {} south {} north {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_IOPad* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge west
    foreach {side distance} $distances {
        if {$distance < [dict get $distances $edge]} {
            set edge $side
        }
    }
    set along [expr {$edge in {west east} ? $y : $x}]

    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} {
        utl::error FLW 21 "pad [$inst getName] has no bond pad"
    }
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 22 "the bond pad of [$inst getName] is not connected"
    }
    set terms [$net getBTerms]
    set name [expr {[llength $terms] ? [[lindex $terms 0] getName] : [$net getName]}]
    set bond_box [$bond getBBox]
    dict lappend found $edge [list $along $name [string map {\\ {}} [$inst getName]] [$master getName] \
        [um $x] [um $y] \
        [um [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]] \
        [um [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]]]
}

set expected [dict create \
    west [lrange $pad_order(west) 0 end] east [lrange $pad_order(east) 0 end] \
    south [lrange $pad_order(south) 0 end] \
    north [concat $pad_order(north_west_arm) $pad_order(north_notch)]]
foreach edge {west east south north} {
    set names [lmap pad [lsort -integer -index 0 [dict get $found $edge]] {lindex $pad 1}]
    if {$names ne [dict get $expected $edge]} {
        utl::error FLW 23 "the $edge pads in $source read {$names}, the pad order {[dict get $expected $edge]}"
    }
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# NETLISTS
write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_power.v

# PAD LIST
set handle [open $views/${design}_pads.txt w]
puts $handle [format "%-6s %4s  %-14s %-46s %-20s %9s %9s %9s %9s" \
    edge slot name instance cell x_um y_um bond_x_um bond_y_um]
set count 0
foreach edge {west east south north} {
    set slot 0
    foreach pad [lsort -integer -index 0 [dict get $found $edge]] {
        lassign $pad along name instance cell x y bond_x bond_y
        puts $handle [format "%-6s %4d  %-14s %-46s %-20s %9.3f %9.3f %9.3f %9.3f" \
            $edge [incr slot] $name $instance $cell $x $y $bond_x $bond_y]
        incr count
    }
}
close $handle
utl::info FLW 20 "$count pads written in the pad order to $views/${design}_pads.txt"

# SPARE CELLS
# Later stages legalize with the spare cells free to move, so their places are read from
# the final database. The last column tells whether every input is still on its group's
# tie net.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
        lappend spares [list $number [$inst getName] $inst]
    }
}
if {[llength $spares] == 0} {
    utl::error FLW 92 "no spare cells in $source"
}

set handle [open $views/${design}_spares.txt w]
puts $handle [format "%-6s %9s %9s  %-6s %-24s %-20s %s" group x_um y_um orient cell instance tied]
set groups [dict create]
set loose 0
foreach spare [lsort -integer -index 0 [lsort -dictionary -index 1 $spares]] {
    lassign $spare number name inst
    set tied yes
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${number}_low")} {
            set tied no
        }
    }
    if {$tied eq "no"} {
        incr loose
    }
    lassign [$inst getLocation] x y
    dict incr groups $number
    puts $handle [format "%-6d %9.3f %9.3f  %-6s %-24s %-20s %s" $number [um $x] [um $y] [$inst getOrient] \
        [[$inst getMaster] getName] $name $tied]
}
close $handle
dict for {number count} $groups {
    if {$count != 8} {
        utl::warn FLW 93 "spare group $number holds $count cells, 8 expected"
    }
}
utl::info FLW 94 "[dict size $groups] spare groups, [llength $spares] cells ($loose not tied low) written to $views/${design}_spares.txt"
