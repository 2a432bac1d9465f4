source flow/settings.tcl
source flow/common.tcl

set out $::env(OUT)
set reports $::env(REPORTS)

read_db $out/placed.odb
set block [ord::get_db_block]

# CLOCK DOMAINS
# Each scan flop's clock is traced back through clock gates and buffers to its pad.
set domain_of_port {core_clk clk_core fab_in_clk clk_fab w_rx_clk clk_line_w e_rx_clk clk_line_e}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc clock_port {net} {
    global clock_port_of_net
    set start [$net getName]
    if {[info exists clock_port_of_net($start)]} {
        return $clock_port_of_net($start)
    }
    while {1} {
        set driver [net_driver $net]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isPad]} {
            set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
            break
        }
        switch -glob $master {
            sg13g2_slgcp_* {
                set net [[$inst findITerm CLK] getNet]
            }
            sg13g2_buf_* {
                set net [[$inst findITerm A] getNet]
            }
            default {
                error "clock of net $start passes $master ([$inst getName])"
            }
        }
    }
    set clock_port_of_net($start) $port
    return $port
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        lappend flops $inst
    }
}
array set domain_flops {}
foreach inst $flops {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_of_port $port]} {
        error "flop [$inst getName] is clocked from $port"
    }
    lappend domain_flops([dict get $domain_of_port $port]) $inst
}

# SYNCHRONIZERS
# A synchronizer's first stage shifts straight into its own second stage, so its
# output reaches nothing else and no chain can end on it. Synthesis names the second
# stage after its output net, so it is found through the first stage's load.
proc second_stage {block inst} {
    set name [$inst getName]
    if {![string match *stage1* $name] || !([string match *_sync.* $name] || [string match *.u_rst_* $name])} {
        return ""
    }
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
            return [$load getInst]
        }
    }
    error "synchronizer stage $name drives no second stage"
}

# CHAIN ORDER
# Flops are taken in horizontal stripes, alternately left to right and right to left,
# so each link joins near neighbours.
set stripe_height [dbu [expr {8 * $row_height}]]

proc serpentine {block insts stripe_height} {
    set first {}
    set keys {}
    foreach inst $insts {
        set partner [second_stage $block $inst]
        if {$partner ne ""} {
            dict set first [$partner getName] $inst
            continue
        }
        lassign [$inst getLocation] x y
        set stripe [expr {$y / $stripe_height}]
        if {$stripe % 2} {
            set x [expr {-$x}]
        }
        lappend keys [list $stripe $x [$inst getName] $inst]
    }
    set order {}
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keys]]] {
        set inst [lindex $key 3]
        if {[dict exists $first [$inst getName]]} {
            lappend order [dict get $first [$inst getName]]
            dict unset first [$inst getName]
        }
        lappend order $inst
    }
    if {[dict size $first]} {
        error "first stages [dict keys $first] lost their second stage"
    }
    return $order
}

# Cutting a chain between a first stage and its second would end a chain on the first.
proc split_chain {block order parts} {
    set chains {}
    set start 0
    set total [llength $order]
    for {set part 1} {$part <= $parts} {incr part} {
        set end [expr {$part * $total / $parts}]
        while {$end < $total && [second_stage $block [lindex $order [expr {$end - 1}]]] ne ""} {
            incr end
        }
        lappend chains [lrange $order $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

set chain_defs {}
set core_order [serpentine $block $domain_flops(clk_core) $stripe_height]
set index 0
foreach chain [split_chain $block $core_order 5] {
    lappend chain_defs [list $index clk_core "fab_in_data\[$index\]" "fab_out_data\[$index\]" $chain]
    incr index
}
lappend chain_defs [list 5 clk_fab "fab_in_data\[5\]" "fab_out_data\[5\]" [serpentine $block $domain_flops(clk_fab) $stripe_height]]
lappend chain_defs [list 6 clk_line_w "w_rx_data\[0\]" "w_tx_data\[0\]" [serpentine $block $domain_flops(clk_line_w) $stripe_height]]
lappend chain_defs [list 7 clk_line_e "e_rx_data\[0\]" "e_tx_data\[0\]" [serpentine $block $domain_flops(clk_line_e) $stripe_height]]

# STITCHING
proc pad_core_net {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            return [[$inst findITerm p2c] getNet]
        }
    }
    error "port $port has no input pad"
}

set handle [open $reports/scan_chains.txt w]
set stitched 0
foreach chain_def $chain_defs {
    lassign $chain_def index clock head tail chain
    set previous [pad_core_net $block $head]
    foreach inst $chain {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The tail buffer's placeholder tie goes once the last flop drives it.
    set buffer [$block findInst [string map [list N $index] {u_core.g_scan_tail\[N\].u_tail}]]
    if {$buffer eq "NULL"} {
        error "chain $index has no tail buffer"
    }
    set input [$buffer findITerm A]
    set placeholder [$input getNet]
    $input disconnect
    $input connect $previous
    if {$placeholder ne "NULL" && [llength [$placeholder getITerms]] == 1} {
        set tie [[lindex [$placeholder getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $placeholder
    }

    puts $handle "chain $index $clock $head $tail [llength $chain]"
    foreach inst $chain {
        puts $handle "  [string map {\\ {}} [$inst getName]]"
    }
    utl::info FLW 10 "chain $index ($clock) from $head to $tail: [llength $chain] flops"
    incr stitched [llength $chain]
}
close $handle
if {$stitched != [llength $flops]} {
    error "$stitched of [llength $flops] scan flops are stitched"
}

write_verilog $out/scan.v
write_db $out/scan.odb
