# ============================================================================
# scan.tcl : scan flip-flops in place of every flip-flop
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries slow
read_db $build/2_3_pins.odb
set block [ord::get_db_block]

# ---- replacement ---------------------------------------------------------------
# scan_replace must run before the power grid exists, where it crashes.
scan_replace

# ---- scan enable -------------------------------------------------------------
# The chains are stitched by location after global placement. Until then
# every scan input is left open.
set enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $flop_cell} {
        error "[$inst getName] was not replaced"
    }
    if {$master ne $scan_flop_cell} continue
    [$inst findITerm SCE] connect $enable
    incr flops
}
puts "$flops scan flip-flops"

stage_done 2_4_scan
