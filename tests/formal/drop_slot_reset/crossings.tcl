set work $::env(CROSSING_WORK)
file mkdir $work

# READ AND FLATTEN
foreach library $::env(CROSSING_LIBRARIES) {
    yosys read_liberty -lib $library
}
yosys read_slang --top $::env(CROSSING_TOP) {*}$::env(CROSSING_FILES)
yosys proc
yosys flatten
yosys memory
yosys opt_clean

proc objects {args} {
    global work
    yosys select -write $work/selection.txt {*}$args
    set handle [open $work/selection.txt]
    set names {}
    foreach line [split [read $handle] "\n"] {
        if {$line ne ""} {
            lappend names [join [lrange [split $line /] 1 end] /]
        }
    }
    close $handle
    return [lsort -unique $names]
}

# The named alias with the fewest hierarchy levels, memory entries folded
proc net_name {wire} {
    set best $wire
    foreach alias [objects w:$wire %a] {
        set named [expr {[string index $alias 0] ne "\$"}]
        set best_named [expr {[string index $best 0] ne "\$"}]
        if {$named > $best_named || ($named == $best_named
                && [llength [split $alias .]] < [llength [split $best .]])} {
            set best $alias
        }
    }
    return [regsub -all {\[[0-9]+\]} $best {}]
}

# CROSSINGS
# Sources are the flops of the scope on one reset net, and the net itself. Their cone is
# followed through combinational cells only, into the D or enable pins of flops on the
# same clock with another reset or none.
set scope $::env(CROSSING_SCOPE)
set flops [list t:\$*dff*]
set scoped [list {*}$scope {*}$flops %i]
set rows {}
foreach clock [objects {*}$scoped %x:+\[CLK\] {*}$scoped %d] {
    set clocked [list w:$clock %x:+\[CLK\] {*}$flops %i]
    foreach reset [objects {*}$clocked {*}$scoped %i %x:+\[ARST,ALOAD\] {*}$clocked %d] {
        set own [list w:$reset %x:+\[ARST,ALOAD\] {*}$clocked %i]
        set sources [list {*}$own {*}$scope %i]
        set cone [list {*}$sources %x:+\[Q\] {*}$sources %d w:$reset %u %coe*]
        foreach flop [objects {*}$cone %x:+\[D,EN\] {*}$clocked %i {*}$own %d] {
            set capture_reset none
            foreach wire [objects c:$flop %x:+\[ARST,ALOAD\] c:$flop %d] {
                set capture_reset [net_name $wire]
            }
            set register [net_name [lindex [objects c:$flop %x:+\[Q\] c:$flop %d] 0]]
            lappend rows "[net_name $clock] [net_name $reset] $register $capture_reset"
        }
    }
}

set rows [lsort -unique $rows]
foreach row $rows {
    puts "CROSSING $row"
}
puts "CROSSINGS [llength $rows]"
