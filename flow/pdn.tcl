# ============================================================================
# pdn.tcl : power grid on Metal5 and TopMetal1
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/2_4_scan.odb

# ---- supply nets ---------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- cell grid ---------------------------------------------------------------
# The block's supply pins are its TopMetal1 straps. TopMetal2 is the chip's.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---- SRAM grid ---------------------------------------------------------------
# The stock grid doesn't reach an SRAM. Metal5 straps cross its upright Metal4
# pins VDD!, VDDARRAY! and VSS! and climb to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_boundary \
    -halo [list $halo_side $halo_pins $halo_side $halo_pins]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ---- checks ------------------------------------------------------------------
# An unconnected supply pin or a piece of grid without a path to the pins
# stops the flow. The cells are not placed yet, so only fixed ones count.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/2_5_pdn.$net.rpt
}
check_supply_pins

stage_done 2_5_pdn
