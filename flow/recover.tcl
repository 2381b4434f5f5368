# ============================================================================
# recover.tcl : cells the routed timing does not need
# ============================================================================

# ---- settings of this stage -----------------------------------------------------
# A resized cell keeps its extracted wires, so only the reroute of its own
# nets costs it slack: on release 2.0 a median of 0.003 ns of setup, 0.19 ns
# at the 90th percentile and 0.56 ns at most. The floor covers nine in ten,
# and a sized cell that the routed wires still take below it is put back.
set recover_setup_floor     0.20
set recover_hold_floor      $eco_hold_margin
# A tree hold cell is taken out only where its joined wire, which is not
# timed before the reroute, has this much setup to spend.
set recover_hold_setup      0.5
# An SRAM data input's hold time grows with a faster routed edge, so its
# floor takes the tree stage's wider SRAM uncertainty (0.20 for 0.05 ns).
set recover_sram_hold_floor [expr {$recover_hold_floor + $sram_hold_uncertainty - 0.05}]
set recover_tolerance       0.0005
set recover_fanout_limit    8
set recover_path_count      64
set recover_tie_cells       {sg13g2_tiehi sg13g2_tielo}

# ---- shared -----------------------------------------------------------------------

proc recover_worst {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Worst setup and hold slack through the named pins, 1e9 where unconstrained
proc recover_pin_slacks {names} {
    set setup 1e9
    set hold  1e9
    foreach name $names {
        set pin   [get_pins $name]
        set late  [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {[string is double -strict $late] && $late < 1e6}  { set setup [expr {min($setup, $late)}] }
        if {[string is double -strict $early] && $early < 1e6} { set hold  [expr {min($hold, $early)}] }
    }
    return [list $setup $hold]
}

proc recover_pin_names {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    return $names
}

proc recover_area {master} {
    set cell [[ord::get_db] findMaster $master]
    return [expr {double([$cell getWidth]) * [$cell getHeight] / ([$::block getDefUnits] ** 2)}]
}

# Worst pin of a net for one limit at one corner, as {limit value}
proc recover_limit {net check corner} {
    tee -quiet -variable text [list report_check_types -$check -net $net -corner $corner -digits 5]
    if {![regexp -line {^\S+\s+([\d.]+)\s+([\d.]+)\s+[-\d.]+ \((?:MET|VIOLATED)\)$} $text -> limit value]} {
        return {}
    }
    return [list $limit $value]
}

# True when every pin of the nets stays inside its slew and load limits less
# the flow's design margin, at both corners.
proc recover_limits_met {nets {share ""}} {
    if {$share eq ""} { set share [expr {1.0 - $::eco_design_margin / 100.0}] }
    foreach net $nets {
        foreach corner $::repair_corners {
            foreach check {max_slew max_capacitance} {
                set worst [recover_limit $net $check $corner]
                if {[llength $worst] && [lindex $worst 1] > $share * [lindex $worst 0]} { return 0 }
            }
        }
    }
    return 1
}

proc recover_net_load {net} {
    tee -quiet -variable text [list report_net -digits 5 $net]
    if {![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> low high]} { error "no capacitance read for $net" }
    return [expr {$high eq "" ? $low : $high}]
}

# Cells that drive a transmit port, and their fan-in up to the flip-flops
proc recover_transmit_cells {} {
    set cells [dict create]
    set nets {}
    foreach port [get_ports {tx_data* tx_clk*}] { lappend nets [[sta::sta_to_db_port $port] getNet] }
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $cells [$inst getName]]} continue
                dict set cells [$inst getName] 1
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return $cells
}

# ============================================================================
# Sizing down
# ============================================================================

proc recover_sizable {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} { return 0 }
    if {$name in $::dont_use || $name in $::wrapper_cells || $name in $::recover_tie_cells} { return 0 }
    if {[dict exists $::recover_transmit [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} { return 0 }
    }
    return 1
}

proc recover_smaller {master} {
    set family [fix_family $master]
    set index  [lsearch -exact $family $master]
    if {$index <= 0} { return "" }
    return [lindex $family [expr {$index - 1}]]
}

# A trial stands when the slack through the cell stays at its floors, the
# design's worst stays at its start, and the cell's nets keep their limits.
proc recover_size_judge {pins nets hold_before} {
    set tolerance $::recover_tolerance
    lassign [recover_worst] setup hold
    if {$setup < $::recover_setup - $tolerance || $hold < $::recover_hold - $tolerance} { return 0 }
    lassign [recover_pin_slacks $pins] setup hold
    if {$setup < $::recover_setup_floor} { return 0 }
    if {$hold < min($::recover_hold_floor, $hold_before - $tolerance)} { return 0 }
    return [recover_limits_met $nets]
}

# A second pass takes the cells of the first one a size further down. A cell
# keeps one entry, with its first size, so a put-back restores that size.
proc recover_sizing {{names {}}} {
    set candidates {}
    set insts [expr {[llength $names] ? [lmap name $names {$::block findInst $name}] : [$::block getInsts]}]
    foreach inst $insts {
        if {![recover_sizable $inst]} continue
        set master  [[$inst getMaster] getName]
        set smaller [recover_smaller $master]
        if {$smaller eq ""} continue
        set pins [recover_pin_names $inst]
        lassign [recover_pin_slacks $pins] setup hold
        if {$setup < $::recover_setup_floor || $setup >= 1e6} continue
        set saving [expr {[recover_area $master] - [recover_area $smaller]}]
        lappend candidates [list [$inst getName] $master $smaller $saving]
    }
    set candidates [lsort -real -decreasing -index 3 [lsort -dictionary -index 0 $candidates]]

    set sized 0
    foreach candidate $candidates {
        lassign $candidate name master smaller saving
        set inst [$::block findInst $name]
        set pins [recover_pin_names $inst]
        lassign [recover_pin_slacks $pins] setup_before hold_before
        if {$setup_before < $::recover_setup_floor} continue
        set nets [lsort -unique [lmap net [get_nets -of_objects [get_pins $pins]] {get_full_name $net}]]
        replace_cell [get_cells $name] $smaller
        if {[recover_size_judge $pins $nets $hold_before]} {
            set index [lsearch -exact -index 0 $::recover_sized $name]
            if {$index < 0} {
                lappend ::recover_sized [list $name $master $smaller $saving $pins $hold_before]
            } else {
                set edit [lindex $::recover_sized $index]
                lset edit 2 $smaller
                lset edit 3 [expr {[lindex $edit 3] + $saving}]
                lset ::recover_sized $index $edit
            }
            incr sized
            continue
        }
        replace_cell [get_cells $name] $master

        # Timing is brought up to date after a put-back, before the next trial
        # edits the netlist. Left for the next trial's update, the two edits
        # together read a worst slack of -7.88 ns on R23, which stopped every
        # later trial.
        sta::worst_slack_cmd max
    }
    puts "[llength $candidates] cells with room for a smaller size, $sized sized down"
    slack_line "cells sized down"
}

# ============================================================================
# Hold cells of the tree stage
# ============================================================================

# The tree stage's hold cells are named in its own database, which a session
# of its own lists.
proc recover_tree_hold_names {} {
    set list $::build/$::stage.holds
    set ::env(ECO_STEP) tree_holds
    set ::env(ECO_LIST) $list
    exec openroad -no_splash -exit [info script] > $list.log 2>@1
    unset ::env(ECO_STEP)
    set file [open $list]
    set names [split [string trim [read $file]] \n]
    close $file
    file delete $list $list.log
    return $names
}

proc recover_bypassable {inst} {
    if {[$inst isDoNotTouch]} { return 0 }
    set feed [[$inst findITerm A] getNet]
    set out  [[$inst findITerm X] getNet]
    if {$feed eq "NULL" || $out eq "NULL"} { return 0 }
    foreach net [list $feed $out] {
        if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} { return 0 }
    }
    return 1
}

proc recover_net_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Each hold cell is judged on the timing as it stands, without an edit. Its
# fast A-to-X delay is charged to every endpoint in its fan-out, and a cell
# is taken only where each such endpoint's hold slack, less the delay already
# charged to it, keeps the floor. Cells beside a taken one are left, so that
# no joined net carries two edits.
proc recover_tree_holds {} {
    set names [recover_tree_hold_names]
    set candidates {}
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || ![recover_bypassable $inst]} continue
        if {[dict exists $::recover_transmit $name]} continue
        lassign [recover_pin_slacks [list $name/X]] setup hold
        if {$setup < $::recover_hold_setup || $hold >= 1e6} continue
        set input  [get_pins $name/A]
        set output [get_pins $name/X]
        set delay  [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                              [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
        if {$hold - $delay < $::recover_hold_floor} continue
        lappend candidates [list $name $setup $hold $delay [expr {$hold - $delay}]]
    }
    set candidates [lsort -real -decreasing -index 4 [lsort -dictionary -index 0 $candidates]]

    set charged [dict create]
    set added   [dict create]
    set pinned  [dict create]
    set taken   {}
    foreach candidate $candidates {
        lassign $candidate name setup hold delay
        set inst [$::block findInst $name]
        if {[dict exists $pinned $name]} continue
        set feed [[$inst findITerm A] getNet]
        set out  [[$inst findITerm X] getNet]

        # endpoints and their budgets, read before any other query frees the paths
        set paths [lmap path [find_timing_paths -through [get_pins $name/X] -path_delay min -corner fast \
                       -group_path_count $::recover_path_count -endpoint_path_count 1 -unique_paths_to_endpoint] {
            list [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }]
        if {[llength $paths] == 0 || [llength $paths] >= $::recover_path_count} continue
        set ends {}
        set fits 1
        foreach path $paths {
            lassign $path key slack
            set end   [get_pins -quiet $key]
            set floor $::recover_hold_floor
            if {$end ne ""} {
                set own [get_property $end slack_min]
                if {[string is double -strict $own]} { set slack [expr {min($slack, $own)}] }
                if {[[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} { set floor $::recover_sram_hold_floor }
            }
            set spent [expr {[dict exists $charged $key] ? [dict get $charged $key] : 0.0}]
            if {$slack - $spent - $delay < $floor} { set fits 0; break }
            lappend ends $key
        }
        if {!$fits} continue

        # joined net against the driver's limits, from both nets' extracted loads
        set loads [expr {[llength [recover_net_loads $feed]] - 1 + [llength [recover_net_loads $out]]}]
        if {$loads > $::recover_fanout_limit} continue
        set feed_name [get_full_name [get_nets -of_objects [get_pins $name/A]]]
        set out_name  [get_full_name [get_nets -of_objects [get_pins $name/X]]]
        set extra     [expr {[dict exists $added $feed_name] ? [dict get $added $feed_name] : 0.0}]
        set feed_load [recover_net_load $feed_name]
        set joined    [expr {$feed_load + $extra + [recover_net_load $out_name]}]
        set share     [expr {1.0 - $::eco_design_margin / 100.0}]
        foreach corner $::repair_corners {
            set cap  [recover_limit $feed_name max_capacitance $corner]
            set slew [recover_limit $feed_name max_slew $corner]
            if {[llength $cap] && $joined > $share * [lindex $cap 0]} { set fits 0 }
            if {[llength $slew] && [lindex $slew 1] * $joined / $feed_load > $share * [lindex $slew 0]} { set fits 0 }
        }
        if {!$fits} continue

        foreach key $ends { dict set charged $key [expr {([dict exists $charged $key] ? [dict get $charged $key] : 0.0) + $delay}] }
        dict set added $feed_name [expr {$extra + [recover_net_load $out_name]}]
        foreach iterm [concat [$feed getITerms] [$out getITerms]] { dict set pinned [[$iterm getInst] getName] 1 }
        set load_pins [lmap iterm [recover_net_loads $out] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend taken [list $name [[$inst getMaster] getName] $setup [expr {$hold - $delay}] $load_pins]
    }

    # All taken cells go out in one batch, untimed until routed. A hold cell
    # that was sized down first frees its first size.
    foreach entry $taken {
        lassign $entry name master
        set sized [lsearch -exact -index 0 $::recover_sized $name]
        if {$sized >= 0} {
            lset entry 1 [lindex $::recover_sized $sized 1]
            set ::recover_sized [lreplace $::recover_sized $sized $sized]
        }
        set area [recover_area [lindex $entry 1]]
        fix_bypass [list [$::block findInst $name]]
        lappend ::recover_holds [linsert $entry 2 $area]
    }
    puts "[llength $names] hold cells of the tree stage, [llength $candidates] with room, [llength $taken] taken out"
}

# ============================================================================
# Tie cells left part-full
# ============================================================================

# The tree stage shares tie cells within fixed bins, which leaves a part-full
# tie in most bins. A part-full tie hands its loads to the nearest other one
# of its kind that has room for all of them within recover_tie_reach, and is
# taken out. Constant nets carry no timing, so only the rerouted wires judge
# the edit.
set recover_tie_reach 60.0

proc recover_tie_loads {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc recover_ties {} {
    set reach [expr {int($::recover_tie_reach * [$::block getDefUnits])}]
    set before 0
    set taken  0
    set freed  0.0
    foreach {master pin} [concat $::tie_high $::tie_low] {
        set ties {}
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] ne $master || [spare_cell $inst]} continue
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} continue
            lappend ties $inst
        }
        incr before [llength $ties]
        set count  [dict create]
        set places {}
        foreach inst $ties {
            dict set count [$inst getName] [llength [recover_tie_loads $inst $pin]]
            lappend places [list [$inst getName] {*}[$inst getLocation]]
        }

        # fullest first as keepers, emptiest first as givers, in the order of
        # their names where the counts are equal
        set order [lsort -integer -index 1 [lsort -dictionary -index 0 [lmap inst $ties {list [$inst getName] [dict get $count [$inst getName]]}]]]
        foreach entry $order {
            set name  [lindex $entry 0]
            set giver [$::block findInst $name]
            if {![dict exists $count $name]} continue
            set loads [dict get $count $name]
            if {$loads == 0 || $loads >= $::tie_loads} continue
            lassign [$giver getLocation] x y
            set best ""
            foreach place $places {
                lassign $place other_name ox oy
                if {$other_name eq $name || ![dict exists $count $other_name]} continue
                if {[dict get $count $other_name] + $loads > $::tie_loads} continue
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$distance > $reach} continue
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other_name] }
            }
            if {$best eq ""} continue
            set keeper [$::block findInst [lindex $best 1]]
            set shared [[$keeper findITerm $pin] getNet]
            set old    [[$giver findITerm $pin] getNet]
            foreach iterm [recover_tie_loads $giver $pin] {
                $iterm disconnect
                $iterm connect $shared
            }
            dict set count [$keeper getName] [expr {[dict get $count [$keeper getName]] + $loads}]
            dict unset count $name
            set freed [expr {$freed + [recover_area $master]}]
            odb::dbInst_destroy $giver
            odb::dbNet_destroy $old
            incr taken
        }
    }
    set ::recover_tie_freed [list $taken $freed]
    puts [format "tie cells: %d part-full ones merged into a neighbour, %.1f um2 freed, %d left" $taken $freed [expr {$before - $taken}]]
}

# ============================================================================
# Routed check
# ============================================================================

proc recover_percentiles {values} {
    if {![llength $values]} { return "none" }
    set sorted [lsort -real $values]
    set last   [expr {[llength $sorted] - 1}]
    return [format "median %.3f, 90%% %.3f, most %.3f ns" [lindex $sorted [expr {$last / 2}]] \
        [lindex $sorted [expr {int(0.9 * $last)}]] [lindex $sorted end]]
}

# Route loss of each lever, and the sized cells now under a floor
proc recover_check_routed {round} {
    set back {}
    set setup_loss {}
    set hold_loss  {}
    foreach edit $::recover_sized {
        lassign $edit name master smaller saving pins hold_before estimate
        lassign [recover_pin_slacks $pins] setup hold
        lassign $estimate setup_estimate hold_estimate
        lappend setup_loss [expr {$setup_estimate - $setup}]
        lappend hold_loss  [expr {$hold_estimate - $hold}]
        set nets [lsort -unique [lmap pin $pins {get_full_name [get_nets -of_objects [get_pins $pin]]}]]
        if {$setup < $::recover_setup_floor || $hold < min($::recover_hold_floor, $hold_before - $::recover_tolerance)
            || ![recover_limits_met $nets 1.0]} {
            puts [format "sized %s under its floor: setup %.3f ns, hold %.3f ns routed" $name $setup $hold]
            lappend back $edit
        }
    }
    puts "round $round, sizing route loss: setup [recover_percentiles $setup_loss]; hold [recover_percentiles $hold_loss]"

    set setup_loss {}
    set hold_loss  {}
    set missed 0
    foreach edit $::recover_holds {
        lassign $edit name master area setup estimate load_pins
        lassign [recover_pin_slacks $load_pins] load_setup load_hold
        lappend setup_loss [expr {$setup - $load_setup}]
        lappend hold_loss  [expr {$estimate - $load_hold}]
        if {$load_hold < 0} { incr missed }
    }
    puts "round $round, tree hold cells route loss: setup [recover_percentiles $setup_loss]; hold [recover_percentiles $hold_loss]"
    puts "round $round, [llength $::recover_holds] tree hold cells out, $missed of them with a hold miss at their loads"

    set misses [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint]
    puts "round $round, [llength $misses] hold misses left for the fix stage"
    return $back
}

proc recover_summary {label} {
    set freed 0.0
    foreach edit $::recover_sized { set freed [expr {$freed + [lindex $edit 3]}] }
    puts [format "%-10s sized %5d cells, %9.1f um2 freed" $label [llength $::recover_sized] $freed]
    set freed 0.0
    foreach edit $::recover_holds { set freed [expr {$freed + [lindex $edit 2]}] }
    puts [format "%-10s holds %5d cells, %9.1f um2 freed" $label [llength $::recover_holds] $freed]
    if {[info exists ::recover_tie_freed]} {
        puts [format "%-10s ties  %5d cells, %9.1f um2 freed" $label {*}$::recover_tie_freed]
    }
}

proc recover_routed {round} {
    write_db $::build/$::stage.$round.odb
    load_parasitics $::build/$::stage.$round.odb $::build/$::stage.$round.spef
    file delete $::build/$::stage.$round.odb $::build/$::stage.$round.spef
    slack_line "round $round, routed"
}

# ============================================================================
# The stage
# ============================================================================

proc recover_rounds {} {
    lassign [recover_worst] ::recover_setup ::recover_hold
    set ::recover_sized {}
    set ::recover_holds {}
    set ::recover_transmit [recover_transmit_cells]
    puts [format "start: setup %.3f ns, hold %.3f ns, %d transmit cells kept" $::recover_setup $::recover_hold \
        [dict size $::recover_transmit]]

    snapshot
    global_route -start_incremental
    transmit_untouched 1
    recover_sizing
    recover_sizing [lmap edit $::recover_sized {lindex $edit 0}]

    # Estimates are read before any net is joined, since a joined net has no
    # parasitics until it is routed and extracted.
    set ::recover_sized [lmap edit $::recover_sized {
        linsert $edit end [recover_pin_slacks [lindex $edit 4]]
    }]
    recover_tree_holds
    transmit_untouched 0
    recover_ties
    recover_summary "estimated"
    reroute_changes {}
    recover_routed 1

    set back [recover_check_routed 1]
    if {[llength $back]} {
        snapshot
        global_route -start_incremental
        foreach edit $back {
            lassign $edit name master
            replace_cell [get_cells $name] $master
        }
        set ::recover_sized [lmap edit $::recover_sized {expr {$edit in $back ? [continue] : $edit}}]
        puts "[llength $back] sized cells put back"
        reroute_changes {}
        recover_routed 2
        recover_check_routed 2
    }
    recover_summary "routed"
}
