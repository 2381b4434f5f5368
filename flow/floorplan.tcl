# ============================================================================
# floorplan.tcl : core outline, rows and routing tracks
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ---- netlist -----------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries slow
read_verilog $build/1_synth.v
link_design $design

# ---- outline -----------------------------------------------------------------
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ---- tracks ------------------------------------------------------------------
# Metal1 to Metal5 take the cells' own grid (0.48 across, 0.42 up), which the
# kit's tracks miss. The top layers keep the kit's pitches.
foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---- checks ------------------------------------------------------------------
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} { incr macros }
}
if {$macros != 9} {
    error "found $macros instances of $sram_cell, expected 9"
}
puts "core [format %.2f $core_width] x [format %.2f $core_height] um, [llength [$block getRows]] rows"

stage_done 2_1_floorplan
