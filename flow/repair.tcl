# ============================================================================
# repair.tcl : port buffers, electrical repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries slow
read_db $build/3_1_place_gp.odb
read_constraints $root/constraints/lsi_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top
set_dont_use [concat $dont_use $wrapper_cells]
set block [ord::get_db_block]

# ============================================================================
# Ports and electrical repair
# ============================================================================

# buffer_ports skips inputs under case analysis, so those get theirs by hand.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    set net [[sta::sta_to_db_port [get_ports $port]] getNet]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer \
        -net_name ${port}_buffered
}

# Synthesis left one tie cell for every constant, so each load gets its own.
# repair_tie_fanout passes over held ties and nets only, so the spares' and
# the revision field's are held again by name first, and their loads are
# counted before and after.
proc held_tie_loads {} {
    set loads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare_cell $inst] || [[$inst getMaster] getName] ni [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} continue
        $inst setDoNotTouch 1
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        if {$net eq "NULL"} {
            lappend loads [list [$inst getName] open]
            continue
        }
        $net setDoNotTouch 1
        lappend loads [list [$inst getName] [$net getName] [lsort [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]]]
    }
    return [lsort -index 0 $loads]
}
set held_ties [held_tie_loads]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
if {[held_tie_loads] ne $held_ties} {
    error "tie fanout repair changed the spares' or the revision field's ties"
}
puts "[llength $held_ties] spare and revision ties held through tie fanout repair"

# repair_design passes over nets under case analysis, so scan_en and
# test_mode are freed while their trees are built.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
check_placement -verbose

# The new buffers, latches and ties join the supply nets.
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/3_place.$net.rpt
}

# ============================================================================
# Utilization by region
# ============================================================================

# Each unit region, and each band between its strips, against the free area
# that the macros and their keep-outs leave.
set dbu [$block getDefUnits]
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list [$region getName] [list [expr {[$box xMin] / $dbu - $core_x0}] \
            [expr {[$box yMin] / $dbu - $core_y0}] [expr {[$box xMax] / $dbu - $core_x0}] \
            [expr {[$box yMax] / $dbu - $core_y0}]]]
    }
}
foreach pair {0 1 2} {
    set top [expr {$core_height - $pair * $band_height}]
    lappend regions [list band$pair [list $west_strip [expr {$top - $band_height}] \
        [expr {$core_width - $east_strip}] $top]]
}
lappend regions [list south [list 0 0 $core_width $south_band]]
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] / $dbu - $core_x0}] [expr {[$box yMin] / $dbu - $core_y0}] \
        [expr {[$box xMax] / $dbu - $core_x0}] [expr {[$box yMax] / $dbu - $core_y0}]]
}
set handle [open $build/3_place.regions.rpt w]
puts $handle [format "%-10s %12s %12s %8s" region free_um2 cells_um2 percent]
foreach entry $regions {
    lassign $entry name box
    set free [overlap $box $box]
    foreach keepout $keepouts { set free [expr {$free - [overlap $box $keepout]}] }
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $dbu - $core_x0}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $dbu - $core_y0}]
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set used [expr {$used + [$cell getDX] * [$cell getDY] / double($dbu * $dbu)}]
        }
    }
    set share [expr {$used / $free}]
    puts $handle [format "%-10s %12.0f %12.0f %7.1f%% %s" $name $free $used [expr {100.0 * $share}] \
        [expr {$share > $region_limit ? "over" : ""}]]
}
close $handle
puts [exec cat $build/3_place.regions.rpt]

# ============================================================================
# Timing at the slow corner with estimated parasitics
# ============================================================================

estimate_parasitics -placement
set report $build/3_place.timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_design_area >> $report

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "placed wns %.3f ns, tns %.3f ns, %s the stage's floor of %.3f ns" $wns \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [expr {$wns >= $place_wns_floor ? "within" : "below"}] \
    $place_wns_floor]

# An unconstrained endpoint, a loop or a clock that reaches nothing stops the
# flow, and the database is kept for a look. The output pins that carry a
# forwarded clock have no output delay of their own and are passed over.
# OpenSTA's count of registers on two clocks also counts the test clock that
# case analysis switches off at each clock mux, so it is left out here.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -loops -generated_clocks -no_clock}
set problems {}
foreach block_text [regexp -all -inline {Warning:[^\n]*(?:\n  [^\n]*)*} $setup_log] {
    set names [lmap line [lrange [split $block_text "\n"] 1 end] {string trim $line}]
    if {![llength $names] || [llength [lmap name $names {expr {$name in $clock_ports ? [continue] : $name}}]]} {
        lappend problems [lindex [split $block_text "\n"] 0]
    }
}
if {[llength $problems]} {
    write_db $build/3_place.failed.odb
    error "check_setup is not clean: $problems"
}

stage_done 3_place
