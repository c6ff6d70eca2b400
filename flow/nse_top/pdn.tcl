# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails reach TopMetal1 through via stacks. The core grid has no
# Metal5 straps of its own: cut by the macros' halos, they leave channels
# that the grid generator cannot repair (PDN-0179), so Metal5 carries supply
# only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
    -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The 64x64 macro's VDD! and VDDARRAY! stripes on Metal4 cover only the
# lower and upper part of its height, so a uniform core pitch can miss them.
# Each SRAM gets Metal5 straps at a 12 um pitch, VDD 4 um above its lower
# edge: in both R0 and MX at least one VDD strap crosses each of the two
# regions, and none ends on the gap between them. Instances are named by
# anchored patterns, since the grid takes regular expressions and the
# flattened names hold dots.
set srams [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    format {^%s$} [string map {. \\.} [$inst getName]]
}]
define_pdn_grid -name sram -macro -instances $srams -halo {4.0 4.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 3.0 \
    -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# TILE GRIDS
# The tiles bring their own Metal1 rails and Metal5 straps, which are their
# supply pins; the top only joins them from its TopMetal1 straps.
set tiles [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "nse_tile"} continue
    format {^%s$} [$inst getName]
}]
define_pdn_grid -name tile -macro -instances $tiles -halo {4.0 4.0} -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
