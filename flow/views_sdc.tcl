set ::clock_tree_built 1
source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

set out $::env(OUT)
set views $out/views
set mode $::env(MODE)
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$out/final.odb"}]
file mkdir $views

read_db $source

# CONSTRAINTS
# Written as the tools read them once the clock tree is built, so every clock is
# propagated.
read_constraints constraints/$mode.sdc
write_sdc -no_timestamp -digits 4 $views/${design}_$mode.sdc
