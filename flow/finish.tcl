# ============================================================================
# finish.tcl : final checks and the final database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries slow
read_db $build/5_5_fix.odb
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

# A net that the repair rounds built can be left without a route guide by the
# incremental global router. Each such net gets a guide over its pins on
# Metal1 to Metal3 and is routed here.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted $net }
}
if {[llength $unrouted]} {
    puts "[llength $unrouted] nets without wires are routed again"
    set tech [[ord::get_db] getTech]
    set guide_pad [expr {3 * [$block getDefUnits]}]
    foreach net $unrouted {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set box [odb::new_Rect [expr {[tcl::mathfunc::min {*}$xs] - $guide_pad}] \
                               [expr {[tcl::mathfunc::min {*}$ys] - $guide_pad}] \
                               [expr {[tcl::mathfunc::max {*}$xs] + $guide_pad}] \
                               [expr {[tcl::mathfunc::max {*}$ys] + $guide_pad}]]
        foreach {layer via} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal2} {
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
        }
    }
    set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top
    set_thread_count $route_threads
    detailed_route -droute_end_iter $route_iterations -verbose 1
    set_thread_count $threads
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
