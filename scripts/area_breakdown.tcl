# Where the area of a database goes: every standard cell and macro inside the L, by
# what put it there, with its share of the L. This is a report, not a check: it counts
# what it reads and fails only when it cannot read the database or the L, or when a
# cell fits no class.
#
# Classes, first match wins, by the instance's name (the stage that added it names it)
# or by its master:
#   physical        fill, decap and antenna diodes (not counted in utilization)
#   macros          the SRAMs
#   spares          the spare-cell groups (spare_*)
#   ties            tie-high and tie-low cells (one per flop without a reset, and the SRAMs' ties)
#   clock tree      the tree builder's buffers and loads, clock repair (clkbuf*, clkload*, grt_clock_*)
#   hold and delay  hold repair and the port delay cells (hold*, port_hold_*, any dlygate)
#   repair buffers  buffers and inverters added by electrical and setup repair, the ECO rounds' too
#   flops           flip-flops and latches from synthesis
#   clock gates     gating cells from synthesis
#   logic           every other cell from synthesis
source flow/settings.tcl
source flow/common.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$design/final.odb"}]
if {![file readable $database]} {
    puts "FAIL database: cannot read $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL database: $database holds no design"
    exit 1
}
if {[catch {core_outline $block} outline]} {
    puts "FAIL outline: $outline"
    exit 1
}
lassign $outline x0 y0 x1 - - - bend_x bend_y - y1
set l_area [expr {($x1 - $x0) * ($bend_y - $y0) + ($bend_x - $x0) * ($y1 - $bend_y)}]

proc classify {name master} {
    if {[regexp {^sg13g2_(fill|decap|antenna)} $master]} { return physical }
    if {[string match spare_* $name]} { return spares }
    if {[regexp {^sg13g2_tie(hi|lo)} $master]} { return ties }
    if {[regexp {^(clkbuf|clkload|grt_clock_)} $name]} { return "clock tree" }
    if {[regexp {^(hold|port_hold_)} $name] || [string match sg13g2_dlygate* $master]} { return "hold and delay" }
    if {[regexp {^(place|fanout|rebuffer|split|wire|load_slew|max_cap|max_length|input|output)[0-9]} $name]
        || [regexp {^eco[0-9]*_} $name]} {
        return "repair buffers"
    }
    if {[regexp {^sg13g2_(s?dfr|s?dfrbp|dllr|dlh|dll|sdfbb|dfrbpq)} $master]} { return flops }
    if {[regexp {^sg13g2_s?lgcp} $master]} { return "clock gates" }
    # Synthesis names its cells _N_ or after the signal they drive.
    if {[regexp {^_[0-9]+_$} $name] || [string first . $name] >= 0 || [string match {*$*} $name]} {
        return logic
    }
    return unknown
}

set classes {macros flops "clock gates" logic ties "clock tree" "repair buffers" "hold and delay" spares physical}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover]} continue
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set class macros
    } else {
        set class [classify [$inst getName] [$master getName]]
    }
    if {$class eq "unknown"} {
        lappend unknown "[$inst getName] ([$master getName])"
        continue
    }
    incr count($class)
    set area($class) [expr {$area($class) + $cell_area}]
}

puts [format "%s: L %.0f um2" $database $l_area]
puts [format "%-16s %8s %12s %9s" class cells "area um2" "of the L"]
set counted 0.0
foreach class $classes {
    puts [format "%-16s %8d %12.0f %8.2f %%" $class $count($class) $area($class) [expr {100.0 * $area($class) / $l_area}]]
    if {$class ne "physical"} {
        set counted [expr {$counted + $area($class)}]
    }
}
puts [format "%-16s %8s %12.0f %8.2f %%" "utilization" "" $counted [expr {100.0 * $counted / $l_area}]]
if {[llength $unknown] > 0} {
    puts "FAIL [llength $unknown] cells fit no class, for example [lrange $unknown 0 4]"
    exit 1
}
