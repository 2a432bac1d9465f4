source flow/settings.tcl
source flow/common.tcl

set out $::env(OUT)
set reports $::env(REPORTS)

read_db $out/floorplan.odb
set block [ord::get_db_block]

# FREE REGION
# Obstructions on every layer keep the grid, its ring and its pad straps out of the
# free northeast region, from the L's inner corner to the pads. They go again once the
# grid is built, so signal routes can still cross the channel beside the pads.
set inner_high [expr {[um [[$block getDieArea] xMax]] - $bondpad_size - $sealring_offset - $pad_depth}]
lassign [core_bend $block] free_x free_y
set free_region [list [dbu $free_x] [dbu $free_y] [dbu $inner_high] [dbu $inner_high]]
set fences {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend fences [odb::dbObstruction_create $block $layer {*}$free_region]
    }
}

# SUPPLY NETS
global_connections
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# A ring in the gap between the pads and the core joins the pad ring's core supply bus
# at each pad beside the L, and the supply enters that bus at the eight core supply
# pads. The TopMetal stripes cross the L and Metal1 follows the rows.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAMs' supply pins run upright on Metal4, so Metal5 stripes cross them and
# TopMetal1 picks the stripes up.
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach fence $fences {
    odb::dbObstruction_destroy $fence
}

write_db $out/pdn.odb
