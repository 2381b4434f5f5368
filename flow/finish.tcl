# ============================================================================
# finish.tcl : final checks and the final database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries slow
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_constraints $root/constraints/lsi_func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# ============================================================================
# Checks
# ============================================================================

# Every row is filled, every supply pin is on its net, and no signal net is
# left open or breaks an antenna rule.
check_placement -verbose
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/6_final.$net.rpt
}

set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open_nets }
}
if {$open_nets} {
    error "$open_nets signal nets have no wires"
}

tee -variable antenna_log {check_antennas -report_file $build/6_final.antenna.rpt}
if {[regexp {Found (\d+) net violations} $antenna_log -> violations] && $violations > 0} {
    puts "antenna violations on $violations nets, see $build/6_final.antenna.rpt"
}

set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { incr fill }
}
puts "$fill fill cells"

# ============================================================================
# Final views
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
file copy -force $root/constraints/lsi_func.sdc $build/6_final.sdc

# The kit's extraction rules hold one nominal corner.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/6_final.spef

puts "stage 6_final written after [expr {([clock milliseconds] - $::stage_start) / 1000}] s"
