# One corner a session, since a forwarded clock's latency mixes corners otherwise.
set flow_corners [list $::env(CORNER)]
set ::clock_tree_built 1
source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

set reports $::env(REPORTS)
set database $::env(PORTS_DB)
set name [file rootname [file tail $database]]

read_db $database
timing_setup
# Routed wires are extracted, and placement estimates serve before routing.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# PORT PATHS
set outputs [get_ports {w_tx_* e_tx_* fab_out_* fab_in_ready}]
set inputs [get_ports {w_rx_* e_rx_* fab_in_data* fab_in_soc}]
set report $reports/ports_${name}_$::env(CORNER).txt
report_checks -path_delay min -format end -group_path_count 40 -to $outputs > $report
report_checks -path_delay max -format end -group_path_count 40 -to $outputs >> $report
report_checks -path_delay min -format end -group_path_count 40 -from $inputs >> $report
report_checks -path_delay max -format end -group_path_count 40 -from $inputs >> $report
report_checks -path_delay min -format full_clock_expanded -to $outputs >> $report
