yosys -import
source flow/settings.tcl

set out $::env(OUT)
set reports $::env(REPORTS)
file mkdir $out $reports

# LIBRARIES
read_liberty -lib $cell_lib(slow)
read_liberty -lib $pad_lib(slow)
foreach lib $sram_libs(slow) {
    read_liberty -lib $lib
}

# RTL
foreach file $::env(RTL_FILES) {
    read_verilog -defer $file
}
hierarchy -check -top $design

# Every pad stays, whether the core reads it or not.
setattr -set keep 1 */t:sg13g2_IOPad*

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc
opt_clean -purge

# Name every flop after the register it holds, so that equivalence and scan find it.
splitnets
yosys rename -wire {t:$_*DFF*}

# CLOCK GATES
# Registers that share an enable get one integrated clock gate instead of a hold mux
# each. Its test enable is tied low here and joined to scan_en at the floorplan, so the
# gate is transparent in shift.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops

# FLIP-FLOPS
# Every flop maps to the plain reset flop and then to its scan twin with SCE and SCD
# tied low, so the netlist carries scan area and setup from the start and the later
# stitching only rewires pins.
set flop_dont_use {}
foreach cell [concat $dont_use {sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*}] {
    lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$flop_dont_use
techmap -map flow/scan_map.v
opt

# LOGIC
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# ABC maps for delay here and sizes its gates; buffering is left to the placer's repair.
set logic_dont_use {}
foreach cell $dont_use {
    lappend logic_dont_use -dont_use $cell
}
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c" \
    -liberty $cell_lib(slow) {*}$logic_dont_use -constr $constraints -D $fastest_period_ps

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# An output pad's net takes the port's name, so the netlist needs no assign.
yosys rename -hide {w:*.pad}
opt_clean -purge
check -assert -mapped

# NETLIST AND REPORTS
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
set stat_libs {}
foreach lib [concat $cell_lib(slow) $pad_lib(slow) $sram_libs(slow)] {
    lappend stat_libs -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$stat_libs
tee -q -o $reports/synth_check.txt check

# CELL COUNT AND AREA
proc liberty_areas {file} {
    set handle [open $file]
    set areas {}
    set cell ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
        if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> area]} {
            dict set areas $cell $area
            set cell ""
        }
    }
    close $handle
    return $areas
}

set areas {}
foreach lib [concat $cell_lib(slow) $pad_lib(slow) $sram_libs(slow)] {
    set areas [dict merge $areas [liberty_areas $lib]]
}

set handle [open $reports/synth_stat.txt]
set stat [read $handle]
close $handle

set count(all) 0
set count(logic) 0
set count(buffer) 0
set count(tie) 0
set count(flop) 0
set count(macro) 0
set count(pad) 0
set area(cells) 0.0
set area(logic) 0.0
set area(macro) 0.0
set area(pad) 0.0
foreach line [split $stat \n] {
    if {![regexp {^\s+(\d+)\s+\S+\s+((?:sg13g2|RM_IHPSG13)\w*)\s*$} $line -> number cell]} continue
    set cell_area [expr {$number * [dict get $areas $cell]}]
    if {[string match RM_* $cell]} {
        incr count(macro) $number
        set area(macro) [expr {$area(macro) + $cell_area}]
        continue
    }
    if {[string match sg13g2_IOPad* $cell]} {
        incr count(pad) $number
        set area(pad) [expr {$area(pad) + $cell_area}]
        continue
    }
    incr count(all) $number
    set area(cells) [expr {$area(cells) + $cell_area}]
    if {[string match sg13g2_buf_* $cell]} {
        incr count(buffer) $number
    } elseif {[string match sg13g2_tie* $cell]} {
        incr count(tie) $number
    } else {
        incr count(logic) $number
        set area(logic) [expr {$area(logic) + $cell_area}]
        if {[string match sg13g2_*df* $cell]} {
            incr count(flop) $number
        }
    }
}

set handle [open $reports/synth_summary.txt w]
puts $handle [format "Logic cells (no buffers or ties) %8d" $count(logic)]
puts $handle [format "Standard cells, all              %8d" $count(all)]
puts $handle [format "  flip-flops                     %8d" $count(flop)]
puts $handle [format "  buffers                        %8d" $count(buffer)]
puts $handle [format "  ties                           %8d" $count(tie)]
puts $handle [format "Macros                           %8d" $count(macro)]
puts $handle [format "Pads                             %8d" $count(pad)]
puts $handle [format "Standard cell area um2        %11.1f" $area(cells)]
puts $handle [format "  logic cells                 %11.1f" $area(logic)]
puts $handle [format "Macro area um2                %11.1f" $area(macro)]
puts $handle [format "Pad area um2                  %11.1f" $area(pad)]
close $handle
