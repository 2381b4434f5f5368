# ============================================================================
# lsi_eco1.tcl : revision B netlist patch on the routed release database
# ============================================================================

source [file join $::env(ECO_SRC) flow settings.tcl]
set release $::env(RELEASE_BUILD)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries slow
read_db $release/6_final.odb
set ::clock_tree_built 1
read_constraints $root/constraints/lsi_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# eco_check_net, eco_new_nets, eco_new_cells, eco_new_registers,
# eco_connections and eco_removed, from eco/eco_patch.py
source $build/eco_patch.tcl

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name in the release database" }
    return $inst
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the release database" }
    return $net
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ============================================================================
# Start state
# ============================================================================

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc pins_of {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set net_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins [$net getName] [pins_of $net]
}

remove_fillers
global_route -start_incremental

# ============================================================================
# Netlist patch
# ============================================================================

# cells of the old check and of the replaced next-state logic, left unloaded
set removed_cells {}
set emptied {}
foreach name $eco_removed {
    set inst [inst_named $name]
    lappend removed_cells [list $name [[$inst getMaster] getName] {*}[place_of $inst]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend emptied [[$iterm getNet] getName] }
    }
    odb::dbInst_destroy $inst
}

foreach name $eco_new_nets {
    if {[$block findNet $name] eq "NULL"} { odb::dbNet_create $block $name }
}

foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set new_cells {}
foreach entry $eco_new_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect [net_named $net] }
    lappend new_cells $inst
}

foreach entry $eco_connections {
    lassign $entry name pin net
    set iterm [[inst_named $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [net_named $net]
}

# ============================================================================
# New registers: clock, reset, scan enable and place
# ============================================================================

# A new register takes the reset and scan enable of a release register on the
# same clock and reset, and is placed beside it.
set new_registers {}
foreach entry $eco_new_registers {
    lassign $entry name d_net q_net twin_name
    set twin [inst_named $twin_name]
    set inst [odb::dbInst_create $block [$twin getMaster] $name]
    [$inst findITerm D] connect [net_named $d_net]
    [$inst findITerm Q] connect [net_named $q_net]
    foreach pin {RESET_B SCE} { [$inst findITerm $pin] connect [[$twin findITerm $pin] getNet] }
    $inst setLocation {*}[place_of $twin]
    lappend new_registers [list $inst $twin]
}

# The clock goes to the nearest hclk leaf with room for one more sink, so that
# the tree keeps its fanout limit and no buffer is added to it.
proc hclk_leaves {} {
    set leaves [dict create]
    foreach inst [$::block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set net [$clock getNet]
        if {![string match "*hclk*" [$net getName]]} continue
        set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        dict set leaves [$net getName] $sinks
    }
    return $leaves
}

foreach entry $new_registers {
    lassign $entry inst twin
    set best ""
    dict for {name sinks} [hclk_leaves] {
        if {$sinks >= $cts_cluster_size} continue
        set net [net_named $name]
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set cost [distance [place_of [$driver getInst]] [place_of $twin]]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
    }
    if {$best eq ""} { error "no hclk leaf has room for [$inst getName]" }
    [$inst findITerm CLK] connect [lindex $best 1]
    puts [format "%s clocked from %s, %.1f um from its driver" [$inst getName] [[lindex $best 1] getName] \
        [expr {double([lindex $best 0]) / $dbu}]]
}

# ============================================================================
# Scan chains
# ============================================================================

# A chain is followed from its scan_in port through buffers, delay cells and
# lockup latches to each flip-flop's SCD pin, and on from the flip-flop's Q.
proc next_scan_pins {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
                lappend pending [[$inst findITerm Q] getNet]
            }
        }
    }
    return $found
}

proc scan_chains {} {
    set chains {}
    for {set chain 0} {1} {incr chain} {
        set port [$::block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} break
        set flops {}
        set net [$port getNet]
        while {1} {
            set next [next_scan_pins $net]
            if {[llength $next] == 0} break
            if {[llength $next] > 1} { error "chain $chain forks after [llength $flops] flip-flops" }
            set iterm [lindex $next 0]
            lappend flops $iterm
            set net [[[$iterm getInst] findITerm Q] getNet]
        }
        lappend chains $flops
    }
    if {[llength $chains] == 0} { error "no scan chain found" }
    return $chains
}

# Each new register goes into a chain that stays within two flip-flops of the
# others, at a link between two registers on hclk leaves, so that the chain
# changes clock tree nowhere new, and never right after a synchronizer's first
# stage, which may feed only its second. Of those links the one with the least
# detour is taken.
foreach entry $new_registers {
    lassign $entry inst twin
    set chains [scan_chains]
    set lengths [lmap chain $chains {llength $chain}]
    set here [place_of $twin]
    set choice ""
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set grown [lreplace $lengths $index $index [expr {[lindex $lengths $index] + 1}]]
        if {[tcl::mathfunc::max {*}$grown] - [tcl::mathfunc::min {*}$grown] > 2} continue
        set chain [lindex $chains $index]
        for {set link 1} {$link < [llength $chain]} {incr link} {
            set from [[lindex $chain [expr {$link - 1}]] getInst]
            set to   [lindex $chain $link]
            if {[string match "*stage1_reg" [$from getName]]} continue
            if {![string match "*hclk*" [[[$from findITerm CLK] getNet] getName]]} continue
            if {![string match "*hclk*" [[[[$to getInst] findITerm CLK] getNet] getName]]} continue
            set detour [expr {[distance [place_of $from] $here] + [distance $here [place_of [$to getInst]]]
                              - [distance [place_of $from] [place_of [$to getInst]]]}]
            if {$choice eq "" || $detour < [lindex $choice 0]} { set choice [list $detour $index $to] }
        }
    }
    if {$choice eq ""} { error "no chain has a link on hclk for [$inst getName]" }
    lassign $choice detour index to
    set feed [$to getNet]
    $to disconnect
    [$inst findITerm SCD] connect $feed
    $to connect [[$inst findITerm Q] getNet]
    puts [format "%s stitched into chain %d (%d flip-flops) ahead of %s, detour %.1f um" [$inst getName] $index \
        [lindex $lengths $index] [[$to getInst] getName] [expr {double($detour) / $dbu}]]
}

set lengths [lmap chain [scan_chains] {llength $chain}]
puts "chain lengths $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    error "chains differ by more than two flip-flops: $lengths"
}

# ============================================================================
# Placement in free sites
# ============================================================================

# A new gate starts at the mean place of the cells it connects to, and is then
# legalized with every release cell locked, so that only new cells move.
set movable [concat $new_cells [lmap entry $new_registers {lindex $entry 0}]]
foreach inst $movable {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    $inst setLocation {*}[place_of [lindex $new_registers 0 1]]
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} { lappend points [place_of [$other getInst]] }
            }
        }
        if {![llength $points]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        $inst setLocation $x $y
    }
}
foreach inst $movable { $inst setPlacementStatus PLACED }

set locked {}
foreach inst [$block getInsts] {
    if {$inst in $movable || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
check_supply_pins

# ============================================================================
# Routing of the changed nets
# ============================================================================

set touched 0
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unwired }
        continue
    }
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [pins_of $net]} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "wires of $touched changed nets removed, $unwired nets without a wire"
global_route -end_incremental -congestion_report_file $build/5_3_eco.congestion.rpt
set_thread_count $route_threads
detailed_route -output_drc $build/5_3_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set pass 0} {$pass < $antenna_rounds} {incr pass} {
    tee -variable antenna_log {check_antennas -report_file $build/5_3_eco.antenna.rpt}
    if {![regexp {Found (\d+) net violations} $antenna_log -> violations] || $violations == 0} break
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
    detailed_placement
    global_connect
    detailed_route -output_drc $build/5_3_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
}
set_thread_count $threads

# ============================================================================
# Counts and the database
# ============================================================================

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { incr added; continue }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list $x $y] ne [$inst getLocation]} { incr moved; puts "moved: $name" }
}
set handle [open $build/eco_cells.txt w]
puts $handle "added   $added"
puts $handle "removed [llength $removed_cells]"
puts $handle "resized $resized"
puts $handle "moved   $moved"
foreach entry $removed_cells { puts $handle "removed: $entry" }
close $handle
puts "cells added $added, removed [llength $removed_cells], resized $resized, moved $moved"

filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose
write_db $build/5_3_eco.odb
