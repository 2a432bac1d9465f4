# One corner a session: with several loaded, a view takes the slow corner's delays.
set view_corner $::env(CORNER)
set flow_corners [list [lindex [split $view_corner _] 0]]
set ::clock_tree_built 1
source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

set out $::env(OUT)
set views $out/views
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$out/final.odb"}]
file mkdir $views

read_db $source
set block [ord::get_db_block]

# CONSTRAINTS
# The board's driving cell is left out, since write_timing_model would count it into
# every arc from an input and the chip's user adds a driver of its own.
rename ::set_driving_cell ::board_driving_cell
proc ::set_driving_cell {args} {}
set failed [catch {read_constraints constraints/func.sdc} message]
rename ::set_driving_cell {}
rename ::board_driving_cell ::set_driving_cell
if {$failed} {
    utl::error FLW 25 $message
}

# PARASITICS
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    utl::error FLW 24 "$source has no routed wires to extract"
}
# The platform has one set of RC rules, so the corners' SPEF files differ in name only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
file delete $design.totCap
write_spef $views/${design}_$view_corner.spef
read_spef $views/${design}_$view_corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$view_corner $views/${design}_$view_corner.lib
