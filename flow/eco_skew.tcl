# PORT REGISTER CLOCK ARRIVAL PLAN FOR THE SECOND ROUND
# Sign-off holds every register on a port path within 500 ps of its clock's mean arrival
# at every corner (a design with macros: 3 % of the period or 500 ps, whichever is
# larger). The clock tree builder balances a clock's sinks against their latest arrival
# only, and the tree of the twelfth pass clocked the registers of fab_in_ready,
# fab_out_soc and fab_out_data_functional[4] 0.55 ns before clk_fab's mean at the slow
# corner; the clocks group failed (runs/signoff_twelfth.rst). The second round runs this
# after its setup sizing and before its transmit pad hold plan (flow/eco_ports.tcl), which
# replays these cells and copies them into its own plan.
#
# CORNER=slow plans. It times the first round's database at the slow corner alone, where
# the spread is widest, on its extracted wires, after replaying the second round's other
# steps before it. Every register that starts or ends a timed port path and is clocked more than
# eco_skew_target before its clock's mean gets a cell in front of its clock pin: the
# shortest of eco_skew_cells that brings it within the target, measured here one cell
# size at a time. A register clocked more than the target after the mean cannot be
# mended this way: one past sign-off's bound stops the stage.
#
# CORNER=fast checks the plan. It replays every step at the fast corner and stops the
# stage if a delayed register lies outside sign-off's bound there or if one of its input pins
# misses hold by more than the ECO's hold margin under the functional constraints.
# Neither session writes the database; flow/eco.tcl replays the plan.
source flow/eco_lib.tcl
if {$eco_round != 2} {
    error "flow/eco_skew.tcl plans for the second round only"
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    error "flow/eco_skew.tcl: CORNER must be slow (plan) or fast (check), not $corner"
}
set flow_corners [list $corner]
set ::clock_tree_built 1
source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

set out $::env(OUT)
set reports $::env(REPORTS)

# Sign-off's bound, and 80 % of it as the plan's target, for the wires of the new cells
# and the legalization still to come. At 60 % the plan on the twelfth pass's first-round
# database delayed all 19 port registers of clk_fab, the input registers at -0.385 ns too;
# at 80 % it delays the seven output registers between -0.45 and -0.57 ns.
set eco_skew_bound 0.50
set eco_skew_target 0.40
# In order of delay at the slow corner, as measured on the twelfth pass's final database
# in front of fab_in_ready's register: 0.12, 0.23, 0.31 and 0.61 ns.
set eco_skew_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# flow/eco.tcl's hold margin.
set eco_skew_hold_margin 0.03

read_db $out/$eco_input.odb
set block [ord::get_db_block]
timing_setup
global_route -start_incremental

proc eco_skew_parasitics {} {
    estimate_parasitics -placement
    read_spef $::out/${::eco_name}_$::corner.spef
}
source $out/${eco_name}_clock_edits.tcl
source $out/${eco_name}_electrical_edits.tcl
source $out/${eco_name}_timing_edits.tcl
if {$corner eq "fast"} {
    source $out/${eco_name}_skew_edits.tcl
}
eco_skew_parasitics

# The latest rising arrival at a clock pin, in ns; empty where no clock arrives.
proc eco_skew_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Each clock's register clock pins, by instance name.
set clock_pins [dict create]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach pin [all_registers -clock_pins -clock $clock] {
        dict set clock_pins $name [get_full_name [$pin instance]] $pin
    }
}
proc eco_skew_mean {clock} {
    set sum 0.0
    set count 0
    dict for {_ pin} [dict get $::clock_pins $clock] {
        set value [eco_skew_arrival $pin]
        if {$value eq ""} continue
        set sum [expr {$sum + $value}]
        incr count
    }
    if {!$count} {
        error "clock $clock: no register has an arrival"
    }
    return [expr {$sum / $count}]
}

# The registers that start or end a timed port path, by clock: the ends of paths from the
# data inputs, the starts of paths to the outputs.
set clock_ports [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        lappend inputs $port
    } elseif {$direction eq "output"} {
        lappend outputs $port
    }
}
set port_registers [dict create]
proc eco_skew_note {pin} {
    if {[$pin is_top_level_port]} return
    set instance [get_full_name [$pin instance]]
    dict for {clock pins} $::clock_pins {
        if {[dict exists $pins $instance]} {
            dict set ::port_registers $clock $instance 1
        }
    }
}
foreach path [find_timing_paths -from $inputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    eco_skew_note [get_property $path endpoint]
}
foreach path [find_timing_paths -to $outputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
    eco_skew_note [get_property $path startpoint]
}

set report [open $reports/${eco_name}_skew_$corner.txt w]
puts $report "Registers on port paths against their clock's mean arrival, $corner corner, target $eco_skew_target ns"
set early [dict create]
set late {}
dict for {clock instances} $port_registers {
    set mean [eco_skew_mean $clock]
    puts $report [format "%s: %d registers, mean arrival %.3f ns" $clock [dict size $instances] $mean]
    dict for {instance _} $instances {
        set pin [dict get $clock_pins $clock $instance]
        set arrival [eco_skew_arrival $pin]
        if {$arrival eq ""} continue
        set offset [expr {$arrival - $mean}]
        puts $report [format "  %+.3f %s" $offset $instance]
        if {$offset < -$eco_skew_target} {
            dict set early $instance $clock
        } elseif {$offset > $eco_skew_bound} {
            lappend late "$instance ([format %+.3f $offset] ns)"
        } elseif {$offset > $eco_skew_target} {
            utl::warn FLW 88 "$instance is clocked [format %.3f $offset] ns after $clock's mean"
        }
    }
}

if {$corner eq "slow"} {
    # PLAN
    # Each early register gets the first cell; those still early step up one size at a
    # time, and each keeps the first size that brings it within the target.
    set inserted [dict create]
    set index 0
    dict for {instance clock} $early {
        set pin [dict get $clock_pins $clock $instance]
        set flop [sta::sta_to_db_inst [$pin instance]]
        lassign [$flop getLocation] x y
        insert_buffer -buffer_cell [lindex $eco_skew_cells 0] -load_pins [list $pin] \
            -location [list [um $x] [um $y]] -buffer_name ${eco_name}_skew_$index -net_name ${eco_name}_skew_net_$index
        set driver [eco_driver_iterm [[$flop findITerm CLK] getNet]]
        dict set inserted $instance [list [[$driver getInst] getName] 0 [um $x] [um $y] $index]
        incr index
    }
    for {set size 1} {$size <= [llength $eco_skew_cells]} {incr size} {
        eco_skew_parasitics
        set stepped 0
        dict for {instance entry} $inserted {
            lassign $entry cell chosen
            if {$chosen != $size - 1} continue
            set clock [dict get $early $instance]
            set offset [expr {[eco_skew_arrival [dict get $clock_pins $clock $instance]] - [eco_skew_mean $clock]}]
            if {$offset >= -$eco_skew_target || $size == [llength $eco_skew_cells]} continue
            replace_cell [get_cells [list $cell]] [lindex $eco_skew_cells $size]
            dict set inserted $instance [lreplace $entry 1 1 $size]
            incr stepped
        }
        if {!$stepped} break
    }
    eco_skew_parasitics
    set plan [open $out/${eco_name}_skew_edits.tcl w]
    puts $plan "# Generated by flow/eco_skew.tcl: cells in front of the clock pins of early port registers."
    set short {}
    dict for {instance entry} $inserted {
        lassign $entry cell chosen x y index
        set clock [dict get $early $instance]
        set offset [expr {[eco_skew_arrival [dict get $clock_pins $clock $instance]] - [eco_skew_mean $clock]}]
        puts $report [format "  planned %s in front of %s/CLK: %+.3f ns after" [lindex $eco_skew_cells $chosen] $instance $offset]
        if {abs($offset) > $eco_skew_bound} {
            lappend short "$instance ([format %+.3f $offset] ns)"
        } elseif {abs($offset) > $eco_skew_target} {
            utl::warn FLW 89 "$instance stays [format %.3f $offset] ns from $clock's mean"
        }
        puts $plan "# register $instance"
        puts $plan "insert_buffer -buffer_cell [lindex $eco_skew_cells $chosen]\
            -load_pins \[get_pins [list $instance/CLK]\]\
            -location [list [list $x $y]]\
            -buffer_name ${eco_name}_skew_$index -net_name ${eco_name}_skew_net_$index"
    }
    close $plan
    puts $report "[dict size $inserted] cells planned"
    close $report
    utl::info FLW 86 "[dict size $inserted] cells planned in front of early port registers' clock pins"
    if {[llength $late] || [llength $short]} {
        error "port registers outside $eco_skew_bound ns of their clock's mean at the slow corner:\
            late [join $late {, }]; still early [join $short {, }]"
    }
} else {
    # CHECK
    # Sign-off's hold figures count the functional mode; the plan's registers are looked
    # up by the clock pins that its cells drive.
    set delayed {}
    foreach line [split [read [set handle [open $out/${eco_name}_skew_edits.tcl]]] "\n"] {
        if {[regexp {^# register (.+)$} $line -> instance]} {
            lappend delayed $instance
        }
    }
    close $handle
    set misses {}
    foreach instance $delayed {
        foreach pin [get_pins -of_objects [get_cells [list $instance]] -filter "direction==input"] {
            set slack [get_property $pin slack_min]
            if {$slack eq "" || abs($slack) > 1e6} continue
            puts $report [format "  hold %.3f ns at %s" $slack [get_full_name $pin]]
            if {$slack < $eco_skew_hold_margin} {
                lappend misses "[get_full_name $pin] ([format %.3f $slack] ns)"
            }
        }
    }
    set outside {}
    foreach instance $delayed {
        dict for {clock pins} $clock_pins {
            if {![dict exists $pins $instance]} continue
            set offset [expr {[eco_skew_arrival [dict get $pins $instance]] - [eco_skew_mean $clock]}]
            if {abs($offset) > $eco_skew_bound} {
                lappend outside "$instance ([format %+.3f $offset] ns)"
            }
        }
    }
    puts $report "[llength $delayed] delayed registers checked"
    close $report
    utl::info FLW 87 "[llength $delayed] delayed port registers checked at the fast corner"
    if {[llength $misses] || [llength $outside] || [llength $late]} {
        error "the port register plan at the fast corner: hold short at [join $misses {, }];\
            outside the target [join $outside {, }]; late [join $late {, }]"
    }
}
