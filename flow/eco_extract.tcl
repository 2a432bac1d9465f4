# PARASITICS FOR THE ECO
# The routed database is extracted here, in a session of its own, since extraction
# rewrites the wires it reads (see flow/eco.tcl). The extraction rules are nominal;
# sign-off takes the slow corner's wires at 1.12 and the fast corner's at 0.88 times
# their capacitance, and so does the ECO. The typical corner's wires are nominal; only
# the electrical plan (flow/eco_electrical.tcl) reads them, since the SRAMs' output
# limits bind there.
source flow/settings.tcl
source flow/common.tcl
source flow/eco_lib.tcl

set out $::env(OUT)

read_db $out/$eco_input.odb
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $out/${eco_name}_$corner.spef
}
