# PROCEDURES OF THE ECO SESSIONS
# Sourced by flow/eco_clock.tcl, flow/eco_shift.tcl, flow/eco_electrical.tcl and
# flow/eco.tcl only; the stages before the ECO keep flow/repair.tcl as it was when they
# made their databases.

# ROUNDS
# The first round starts from the routed database. The second starts from the first
# round's database and mends only what its extracted wires still show over the clock
# slew, slew and capacitance limits; its files and new cells are named eco2.
set ::eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$::eco_round ni {1 2}} {
    error "ECO_ROUND must be 1 or 2, not $::eco_round"
}
set ::eco_input [lindex {{} route eco} $::eco_round]
set ::eco_name [lindex {{} eco eco2} $::eco_round]

# Nets whose loads changed without a new or moved cell; flow/eco.tcl reroutes them.
set ::eco_reroute_nets {}

# One step of a plan: run here, and written for the sessions that replay it.
proc eco_step {plan line} {
    eval $line
    puts $plan $line
}

# The text of a command that finds the named pins, for a plan: one get_pins a name, since
# get_pins reads a list of names with escaped brackets as one pattern and finds nothing.
proc eco_pins_text {names} {
    set parts {}
    foreach name $names {
        lappend parts "\[get_pins [list $name]\]"
    }
    return "\[concat [join $parts]\]"
}

proc eco_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_is_delay_cell {inst} {
    return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}

# DELAY BYPASS
# The clock-tree stage's shift-mode hold repair puts a delay cell in front of a scan
# input (SCD or SCE); where that scan input shares its net with functional loads, the
# cell can land on the shared trunk, and the functional loads then carry the delay too.
# This moves the named loads off the cell's output onto the net in front of the cell
# (in front of a chain of delay cells that drive nothing else), so that only the scan
# input keeps the delay.
proc eco_bypass_delay {cell_name load_names} {
    set block [ord::get_db_block]
    set cell [$block findInst $cell_name]
    if {$cell eq "NULL" || ![eco_is_delay_cell $cell]} {
        error "eco_bypass_delay: $cell_name is no delay cell"
    }
    set output NULL
    set input NULL
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    set root $input
    while {1} {
        set driver [eco_driver_iterm $root]
        if {$driver eq "NULL" || ![eco_is_delay_cell [$driver getInst]]} break
        set loads 0
        foreach iterm [$root getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads != 1} break
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set root [$iterm getNet]
            }
        }
    }
    foreach load_name $load_names {
        set pin [get_pins $load_name]
        if {[llength $pin] != 1} {
            error "eco_bypass_delay: $load_name names [llength $pin] pins"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] ne $output} {
            error "eco_bypass_delay: $load_name is not driven by $cell_name"
        }
        # OpenSTA follows the database's connection changes.
        $iterm disconnect
        $iterm connect $root
    }
    foreach net [list $output $root] {
        if {[$net getName] ni $::eco_reroute_nets} {
            lappend ::eco_reroute_nets [$net getName]
        }
    }
}

# What a load reaches through delay cells alone: scan inputs, functional pins or both.
proc eco_load_reach {iterm} {
    set inst [$iterm getInst]
    if {![eco_is_delay_cell $inst]} {
        if {[[$iterm getMTerm] getName] in {SCD SCE}} {
            return scan
        }
        return functional
    }
    set reach {}
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            if {[string match *antenna* [[[$load getInst] getMaster] getName]]} continue
            foreach kind [eco_load_reach $load] {
                if {$kind ni $reach} { lappend reach $kind }
            }
        }
    }
    return $reach
}

# The delay cells behind which scan inputs and functional pins part, where the loads that
# lead to functional pins alone have less setup slack than the margin: those loads are
# bypassed. On the third pass the input fab_in_data[3] reached a chain head's SCD and a
# register's D through one delay cell and then one branch each. Returns the number of
# cells.
proc eco_plan_delay_bypass {plan margin} {
    set block [ord::get_db_block]
    set candidates {}
    set parting 0
    foreach inst [$block getInsts] {
        if {![eco_is_delay_cell $inst]} continue
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output eq "NULL"} continue
        set scan 0
        set functional {}
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} continue
            set reach [eco_load_reach $iterm]
            if {"scan" in $reach} {
                incr scan
            } else {
                lappend functional [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {!$scan || ![llength $functional]} continue
        incr parting
        lappend candidates [$inst getName] $functional
    }
    # Slacks are read before any change: an edit invalidates the paths.
    set chosen {}
    foreach {name loads} $candidates {
        set worst 1e9
        foreach load $loads {
            set slack [get_property [get_pins $load] slack_max]
            if {$slack < $worst} { set worst $slack }
        }
        if {$worst < $margin} {
            lappend chosen $name $loads $worst
        }
    }
    foreach {name loads worst} $chosen {
        utl::info FLW 90 "delay cell $name: loads at [format %.3f $worst] ns of setup slack that lead to functional pins alone bypass it"
        eco_step $plan "eco_bypass_delay [list $name] [list $loads]"
    }
    utl::info FLW 91 "$parting delay cells part scan and functional loads; [expr {[llength $chosen] / 3}] bypassed"
    return [expr {[llength $chosen] / 3}]
}

# CLOCK PINS
# As repair_clock_pins in flow/repair.tcl, with one change for the strongest buffer's
# nets: the registers over the limit are grouped by distance, and each group gets a
# buffer of its own beside it. On the third pass one buffer at the middle of five
# registers, four of them 600 um from the fifth, drove 200 fF and left 159 ps at the far
# register (sign-off, clock slew at the typical corner).
proc eco_plan_clock_pins {plan prefix} {
    global clock_max_slew clock_buffers
    set block [ord::get_db_block]
    set group_reach [dbu 60.0]
    set clock_upsized 0
    set clock_buffered 0
    set lines {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set worst 0.0
        set over {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            if {![[[$iterm getInst] getMaster] isSequential]} continue
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $clock_max_slew} {
                lassign [[$iterm getInst] getLocation] x y
                lappend over [list $name $x $y]
            }
        }
        if {$driver eq "NULL" || $worst <= $clock_max_slew} continue
        set master [[$driver getMaster] getName]
        set index [lsearch $clock_buffers $master]
        if {[string match sg13g2_*lgcp* $master]} {
            lassign [$driver getLocation] x y
            lappend lines "insert_buffer -buffer_cell sg13g2_buf_8 -net \[get_nets [list [$net getName]]\]\
                -location [list [list [um $x] [um $y]]] -buffer_name ${prefix}_clock_$clock_buffered\
                -net_name ${prefix}_clock_net_$clock_buffered"
            incr clock_buffered
        } elseif {$index >= 0 && $index < [llength $clock_buffers] - 1} {
            lappend lines "replace_cell [list [$driver getName]] [lindex $clock_buffers [expr {$index + 1}]]"
            incr clock_upsized
        } elseif {$index >= 0} {
            # Groups: a register joins the group of any register within reach of it.
            set groups {}
            foreach entry $over {
                lassign $entry name x y
                set joined {}
                set kept {}
                foreach group $groups {
                    set near 0
                    foreach member $group {
                        lassign $member - gx gy
                        if {abs($gx - $x) + abs($gy - $y) <= $group_reach} { set near 1; break }
                    }
                    if {$near} {
                        set joined [concat $joined $group]
                    } else {
                        lappend kept $group
                    }
                }
                lappend joined $entry
                set groups [concat $kept [list $joined]]
            }
            foreach group $groups {
                set names {}
                set sum_x 0
                set sum_y 0
                foreach member $group {
                    lassign $member name x y
                    lappend names $name
                    incr sum_x $x
                    incr sum_y $y
                }
                set count [llength $group]
                lappend lines "insert_buffer -buffer_cell sg13g2_buf_8 -net \[get_nets [list [$net getName]]\]\
                    -load_pins [eco_pins_text $names]\
                    -location [list [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]]\
                    -buffer_name ${prefix}_clock_$clock_buffered -net_name ${prefix}_clock_net_$clock_buffered"
                incr clock_buffered
            }
        } else {
            utl::warn FLW 71 "clock net [$net getName] has [format %.3f $worst] ns of slew at its registers, driven by $master"
        }
    }
    # The nets are read in full before any change.
    foreach line $lines {
        eco_step $plan $line
    }
    utl::info FLW 72 "$clock_upsized clock drivers upsized, $clock_buffered clock buffers added"
    return [expr {$clock_upsized + $clock_buffered}]
}
