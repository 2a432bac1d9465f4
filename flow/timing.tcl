# CORNERS
# Placement times the slow corner alone. The stages from the clock tree on repair hold
# at the fast corner as well, so they set flow_corners to both before this file.
if {![info exists ::flow_corners]} {
    set ::flow_corners {slow}
}
if {[llength $::flow_corners] == 1} {
    set corner [lindex $::flow_corners 0]
    foreach lib [concat $cell_lib($corner) $pad_lib($corner) $sram_libs($corner)] {
        read_liberty $lib
    }
} else {
    define_corners {*}$::flow_corners
    foreach corner $::flow_corners {
        foreach lib [concat $cell_lib($corner) $pad_lib($corner) $sram_libs($corner)] {
            read_liberty -corner $corner $lib
        }
    }
}

# Every name that the SDC gives must match an object: one that matches nothing stops
# the run, even inside a list of names that others match.
proc read_constraints {file} {
    set commands {get_ports get_pins get_cells get_nets get_clocks}
    namespace eval ::strict {}
    foreach command $commands {
        rename ::$command ::strict::$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set options [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {![llength [::strict::COMMAND -quiet {*}$options $pattern]]} {
                    error "COMMAND $pattern matches nothing"
                }
            }
            return [::strict::COMMAND {*}$args]
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach command $commands {
        rename ::$command {}
        rename ::strict::$command ::$command
    }
    if {$failed} {
        error "$file: $message"
    }
}

proc timing_setup {} {
    global platform_dir dont_use signal_min_layer signal_max_layer
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
    set_dont_use $dont_use
    read_constraints constraints/func.sdc
}

# CHECKS
# Unconstrained endpoints, unclocked registers, combinational loops and generated
# clocks that their master does not reach each stop the run. OpenSTA also lists
# forwarded clock outputs and ends of unclocked paths that only a set_max_delay
# bounds; those are timed, so they are left out.
proc check_constraints {report} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set handle [open $report w]
    set failures 0
    foreach {check flags} {
        "unconstrained endpoints" {0 0 0 0 1 0 0}
        "unclocked registers" {0 0 0 1 0 0 0}
        "combinational loops" {0 0 0 0 0 1 0}
        "generated clocks" {0 0 0 0 0 0 1}
    } {
        set found {}
        foreach error [sta::check_timing_cmd {*}$flags] {
            foreach object [lrange $error 1 end] {
                if {$check eq "unconstrained endpoints"} {
                    if {$object in $sources} continue
                    set end [concat [get_pins -quiet $object] [get_ports -quiet $object]]
                    set paths [find_timing_paths -to $end]
                    if {[llength $paths] && [string is double -strict [get_property [lindex $paths 0] slack]]} continue
                }
                lappend found $object
            }
        }
        puts $handle "$check: [llength $found]"
        foreach object $found {
            puts $handle "  $object"
        }
        incr failures [llength $found]
    }
    close $handle
    if {$failures} {
        error "the constraints leave $failures problems (see $report)"
    }
}

# Every macro is placed and fixed, on the site grid, inside the core and clear of the
# other macros.
proc check_macros {block} {
    global site_width row_height
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        lassign [$inst getLocation] x y
        if {$x % [dbu $site_width] || $y % [dbu $row_height]} {
            error "macro $name is off the site grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name leaves the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $box
    }
}

# Every supply pin of every instance is on a supply net.
proc check_supply_pins {block} {
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
}

# WORST PATHS
proc report_clocks {report} {
    set handle [open $report w]
    puts $handle [format "%-16s %10s %10s" clock "WNS ns" "TNS ns"]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set worst ""
        set total 0.0
        foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            if {$worst eq ""} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        if {$worst eq ""} {
            puts $handle [format "%-16s %10s %10s" $clock - -]
        } else {
            puts $handle [format "%-16s %10.3f %10.3f" $clock $worst $total]
        }
    }
    close $handle
}
