# ELECTRICAL PLAN FOR THE ECO
# repair_design in flow/eco.tcl judges nets by their estimated wires, and on the third
# routed database it left the slew and capacitance misses that the extracted wires show:
# SRAM address and data inputs over their 0.595 ns limit at the slow corner, flop
# outputs over 300 fF, and SRAM data outputs over their 64 fF limit at the typical and
# fast corners (runs/eco_first.rst). This session reads the extracted wires at all three
# corners, mends each miss one step at a time and reads the limits again, and writes the
# steps as a Tcl script that flow/eco.tcl replays in its incremental route:
#   - a driver of the standard cells one size up, while a larger size exists;
#   - else a buffer beside the pins that miss (slew at the far end of a net), or beside
#     the driving pin (a macro's output, or a flop of the largest allowed size, over its
#     capacitance limit), which then drives one short wire; either place is moved onto
#     the nearest placement row, so that legalization keeps the buffer there.
# Pad pins that face the board are judged against their delay tables by sign-off and
# left out, and so are clock nets, which flow/repair.tcl mends.
set flow_corners {slow typ fast}
set ::clock_tree_built 1
source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl
source flow/eco_lib.tcl

set out $::env(OUT)
set reports $::env(REPORTS)

read_db $out/$eco_input.odb
set block [ord::get_db_block]
set db [ord::get_db]
timing_setup
foreach corner $flow_corners {
    read_spef -corner $corner $out/${eco_name}_$corner.spef
}
# The steps of flow/eco_clock.tcl and flow/eco_shift.tcl come first, as in flow/eco.tcl.
# On the third pass this plan was made without the shift-mode delay cells, which load the
# scan-enable tree. The second round has clock-pin steps only.
if {$eco_round == 1} {
    source $out/eco_bypass_edits.tcl
    source $out/eco_clock_edits.tcl
    source $out/eco_shift_edits.tcl
} else {
    source $out/eco2_clock_edits.tcl
}
# The test-mode and scan-enable trees are constant under the functional constraints and
# their nets then go unjudged; the shift mode uses them, so the plan judges every net.
unset_case_analysis [get_ports {test_mode scan_en}]

# An SRAM pin is planned for when it comes within this share of its limit: on the third
# pass an SRAM data input under its slew limit in this plan was 1.4 % over it on the
# ECO's database (0.6037 ns against 0.595 ns, sign-off at the slow corner). Standard-cell
# pins are planned for when over their limit: with the margin on them too, a load buffer
# on a net whose slew comes from its driver was followed by a chain of buffers, each
# judged on the old net's wires.
set eco_electrical_margin 0.05
# The report lists this many pins per check, worst slack first; a list that may miss a
# pin within the margin stops the run (electrical_violators).
set eco_electrical_count 600

# SRAM pins: their limits are the tight ones (0.595 ns of input slew, 64 fF on an output).
proc macro_pin {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        return 0
    }
    return [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] eq "BLOCK"}]
}

# The pins over a limit, and the SRAM pins within the margin of one, as report_check_types lists them
# worst slack first, over all corners. Every line of the report is either a header, a
# rule, a blank or a pin: any other line stops the run. Where a section's last pin is
# still within the margin, the list may be cut short, and the run stops too.
proc electrical_violators {} {
    set file $::reports/${::eco_name}_electrical_check.txt
    report_check_types -max_slew -max_capacitance -max_count $::eco_electrical_count -digits 4 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set section ""
    set found {}
    set listed [dict create slew 0 cap 0]
    set last_slack [dict create slew 0.0 cap 0.0]
    set top_limit [dict create slew 0.0 cap 0.0]
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {$line eq "max slew"} { set section slew; continue }
        if {$line eq "max capacitance"} { set section cap; continue }
        if {[regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} continue
        if {[regexp {^-+$} $line]} continue
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line - pin limit value slack -]} {
            if {$section eq ""} {
                error "electrical report: pin before any section: $line"
            }
            dict incr listed $section
            dict set last_slack $section $slack
            if {$limit > [dict get $top_limit $section]} {
                dict set top_limit $section $limit
            }
            if {$value > $limit} {
                lappend found [list $section $pin $limit $value]
            } elseif {$value > $limit * (1.0 - $::eco_electrical_margin) && [macro_pin $pin]} {
                lappend found [list $section $pin $limit $value]
            }
            continue
        }
        error "electrical report: unparsed line: $line"
    }
    foreach section {slew cap} {
        # A pin left off the list has at least the last pin's slack; it could still be
        # within the margin of the largest limit listed.
        if {[dict get $listed $section] >= $::eco_electrical_count
            && [dict get $last_slack $section] < $::eco_electrical_margin * [dict get $top_limit $section]} {
            error "electrical report: the $section list ends at [dict get $last_slack $section] of slack,\
                within the margin of a [dict get $top_limit $section] limit; it may be cut short"
        }
    }
    return $found
}

# Masters of one family by drive strength: sg13g2_nor3_1 gives sg13g2_nor3_2 and so on.
proc next_size {master_name} {
    global dont_use
    if {![regexp {^(.*)_([0-9]+)$} $master_name - base size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib [$::db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name - other]} continue
            if {$other <= $size} continue
            set barred 0
            foreach pattern $dont_use {
                if {[string match $pattern $name]} { set barred 1 }
            }
            if {$barred} continue
            if {$best eq "" || $other < $best_size} {
                set best $name
                set best_size $other
            }
        }
    }
    return $best
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Nets into a pad cell or a bond pad face the board; sign-off holds them to the pad's
# delay tables ([[timing.macro_pin]] in signoff/inchworm.toml).
# The nearest point on a placement row, in database units. A macro's pins lie on its
# edge, inside its halo and outside every row; flow/eco.tcl frees the cells within 10 um
# of a new cell's place, which must lie on a row for that to reach its neighbours. On the
# seventeenth pass a buffer planned at an SRAM data output was legalized 549.6 um away,
# and the pin still drove 96 fF (runs/signoff_seventeenth.rst).
proc row_point {x y} {
    set best {}
    set best_distance {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
        set row_y [$box yMin]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $row_x $row_y]
            set best_distance $distance
        }
    }
    return $best
}

proc touches_pad {net} {
    foreach iterm [$net getITerms] {
        set type [[[$iterm getInst] getMaster] getType]
        if {[string match PAD* $type] || [string match COVER* $type]} {
            return 1
        }
    }
    return 0
}

set plan [open $out/${eco_name}_electrical_edits.tcl w]
puts $plan "# Generated by flow/eco_electrical.tcl: electrical steps for flow/eco.tcl."
set buffers 0
set upsized 0
set handle [open $reports/${eco_name}_electrical.txt w]
set before [electrical_violators]
puts $handle "before the plan: [llength $before] pins over a slew or capacitance limit at some corner"
foreach entry $before {
    puts $handle "  [join $entry {  }]"
}
set skipped {}
set buffered {}
for {set round 0} {$round < 6} {incr round} {
    set steps 0
    set done_nets {}
    foreach entry [electrical_violators] {
        lassign $entry kind pin_name limit value
        if {$pin_name in $buffered} continue
        set sta_pin [get_pins -quiet $pin_name]
        if {![llength $sta_pin]} {
            # A port; ports have pads.
            continue
        }
        set iterm [sta::sta_to_db_pin $sta_pin]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[touches_pad $net]} {
            if {$pin_name ni $skipped} {
                lappend skipped $pin_name
            }
            continue
        }
        if {[$net getSigType] ne "SIGNAL"} continue
        # A buffer of this plan and the net it drives have no extracted wires, and the
        # figures that the report gives for them are not theirs.
        if {[string match ${eco_name}_electrical_* [$inst getName]] || [string match ${eco_name}_electrical_net_* [$net getName]]} continue
        if {[$net getName] in $done_nets} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        set driver_type [[$driver_inst getMaster] getType]
        lappend done_nets [$net getName]
        set driver_name [$driver_inst getName]
        set bigger ""
        if {$driver_type eq "CORE"} {
            set bigger [next_size [[$driver_inst getMaster] getName]]
        }
        if {$bigger ne ""} {
            set line "replace_cell [list $driver_name] $bigger"
            incr upsized
        } else {
            # The loads over the slew limit, at the far end of the net, get a buffer beside
            # them; where no load is over it (a driver over its capacitance limit, or its
            # own output over the slew limit), a buffer at the driving pin takes every load.
            set far {}
            set sum_x 0
            set sum_y 0
            if {$kind eq "slew"} {
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} continue
                    set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
                    set load_pin [get_pins -quiet $load_name]
                    if {![llength $load_pin]} continue
                    if {[get_property $load_pin slew_max] > $limit * 0.95 || $load_name eq $pin_name} {
                        lappend far $load_name
                        lassign [$load getAvgXY] - x y
                        incr sum_x $x
                        incr sum_y $y
                    }
                }
            }
            set count [llength $far]
            if {$count} {
                lassign [row_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
                set line "insert_buffer -buffer_cell sg13g2_buf_4\
                    -net \[get_nets -of_objects \[get_pins [list $pin_name]\]\]\
                    -load_pins [eco_pins_text $far]\
                    -location [list [list [um $x] [um $y]]]\
                    -buffer_name ${eco_name}_electrical_$buffers -net_name ${eco_name}_electrical_net_$buffers"
            } else {
                lassign [$driver getAvgXY] - x y
                lassign [row_point $x $y] x y
                set line "insert_buffer -buffer_cell sg13g2_buf_4\
                    -net \[get_nets -of_objects \[get_pins [list $driver_name/[[$driver getMTerm] getName]]\]\]\
                    -location [list [list [um $x] [um $y]]]\
                    -buffer_name ${eco_name}_electrical_$buffers -net_name ${eco_name}_electrical_net_$buffers"
            }
            incr buffers
        }
        if {[string match insert_buffer* $line]} {
            # The new nets have no extracted wires, and the old one keeps its own, so the
            # limits read here no longer tell whether the buffer mended the pin: a pin
            # gets one buffer, and sign-off judges it.
            lappend buffered $pin_name
        }
        puts $handle "  round $round: $kind at $pin_name ($value against $limit): $line"
        eval $line
        puts $plan $line
        incr steps
    }
    if {!$steps} break
}
close $plan

set after [electrical_violators]
set left 0
puts $handle "after the plan ($upsized drivers upsized, $buffers buffers):"
foreach entry $after {
    set pin_name [lindex $entry 1]
    if {$pin_name in $skipped} continue
    if {$pin_name in $buffered} {
        puts $handle "  [join $entry {  }]  (buffered; the figure is from before the buffer)"
    } else {
        puts $handle "  [join $entry {  }]"
    }
    incr left
}
puts $handle "pad pins left to sign-off's board-load rule: [llength $skipped]"
close $handle
utl::info FLW 83 "$upsized drivers upsized and $buffers buffers planned; $left pins still over a limit apart from pad pins"
