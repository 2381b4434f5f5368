# ============================================================================
# eco.tcl : repair on extracted parasitics and incremental route
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "rounds"}]
# The repair stage works on the routed database, the recover stage takes out
# what the repaired one does not need (recover.tcl), and the fix stage makes
# the last, measured edits (fix.tcl).
set kind [expr {[info exists ::env(ECO_KIND)] ? $::env(ECO_KIND) : "repair"}]
if {$kind ni {repair fix recover}} { error "unknown ECO_KIND $kind" }
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# ============================================================================
# Extraction session: nominal parasitics
# ============================================================================

# Extraction drops the router's patches, so it runs in a session of its own
# that writes no database.
if {$step eq "extract"} {
    read_db $::env(ECO_DB)
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(ECO_SPEF)
    exit
}

# ---- hold cells of the tree stage ------------------------------------------------
if {$step eq "tree_holds"} {
    read_db $build/4_cts.odb
    set list [open $::env(ECO_LIST) w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} { puts $list [$inst getName] }
    }
    close $list
    exit
}

# ============================================================================
# Routed database and its parasitics
# ============================================================================

#                   kind     stage        input
set stages {
                    repair   5_3_eco      5_route
                    recover  5_4_recover  5_3_eco
                    fix      5_5_fix      5_4_recover
}
foreach {name stage_name input_name} $stages {
    if {$name eq $kind} {
        set stage $stage_name
        set input $build/$input_name.odb
    }
}
if {$kind in {fix recover}} { source [file join [file dirname [info script]] fix.tcl] }
if {$kind eq "recover"} { source [file join [file dirname [info script]] recover.tcl] }

# Each round's routed database is extracted in a session of its own and its
# corners read here.
proc load_parasitics {database spef} {
    set ::env(ECO_STEP) extract
    set ::env(ECO_DB)   $database
    set ::env(ECO_SPEF) $spef
    exec openroad -no_splash -exit [info script] > [file rootname $spef].log 2>@1
    unset ::env(ECO_STEP)
    read_extracted $spef $::repair_corners
    puts "parasitics of [file tail $database] read after [expr {([clock milliseconds] - $::stage_start) / 1000}] s"
}

proc slack_line {label} {
    puts [format "%-28s setup %.3f ns, hold %.3f ns, setup tns %.3f ns" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
# The shift session takes the database of the functional rounds.
set database [expr {$step eq "shift" ? "$build/$stage.func.odb" : $input}]
read_db $database
set_corner_rc $repair_corners
set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top
set_dont_use [concat $dont_use $wrapper_cells]
set block [ord::get_db_block]

load_parasitics $database $build/$stage.0.spef
file delete $build/$stage.0.spef
# Nets that repair changes are estimated from placement, the rest keep their
# extracted parasitics. The global-route source would follow the detours, but
# on a routed database it has no routes to build from (RSZ-0074).
est::set_parasitics_src placement

# The SDC is read after the parasitics, so that the port budgets count from
# the extracted mean clock arrival.
set ::clock_tree_built 1
if {$step eq "shift"} {
    read_constraints $root/constraints/lsi_shift.sdc
    slack_line "shift, routed, extracted"
} else {
    read_constraints $root/constraints/lsi_func.sdc
    slack_line "routed, extracted"

    # With both corners loaded, tx_clkN's latency mixes them, and its bits read
    # 0.7 ns off in either direction. The transmit window is set at the tree and
    # judged one corner at a time, so its paths are left out of this session.
    set_false_path -to [get_ports tx_data*]
    slack_line "transmit paths left out"
}

remove_fillers

# ============================================================================
# Shared steps of a repair pass
# ============================================================================

proc pins_of {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Each cell's master and place, and each net's pins, to tell new, resized and
# moved cells and changed nets apart after the edits.
proc snapshot {} {
    set ::before [dict create]
    foreach inst [$::block getInsts] {
        dict set ::before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set ::net_pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set ::net_pins [$net getName] [pins_of $net]
    }
}

# New and resized cells are legalized with every other cell locked, the wires
# of every changed net are removed and routed again, and antennas repaired.
proc reroute_changes {stale} {
    global build stage route_threads route_iterations antenna_rounds antenna_cell antenna_margin threads
    set block $::block
    set before $::before
    set net_pins $::net_pins

    # legal places, every unchanged cell locked
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # wires of changed nets and of nets on moved cells
    set moved [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            dict set moved $name 1
        }
    }
    # A net whose pins changed may have lost its wire already (odb drops it
    # when a pin is disconnected); such nets are routed as new ones and
    # counted apart.
    set touched 0
    set unwired 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unwired }
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [pins_of $net]
                           || $name in $stale}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} { set changed 1; break }
            }
        }
        if {$changed} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    puts "[dict size $moved] cells new, moved or resized; wires of $touched nets removed, $unwired nets without a wire"
    global_route -end_incremental -congestion_report_file $build/$stage.congestion.rpt

    global_connect
    check_supply_pins
    set_thread_count $route_threads
    detailed_route -output_drc $build/$stage.drc.rpt -droute_end_iter $route_iterations -verbose 1

    # Rerouted nets can break the antenna rule again.
    for {set pass 0} {$pass < $antenna_rounds} {incr pass} {
        tee -variable antenna_log {check_antennas -report_file $build/$stage.antenna.rpt}
        if {![regexp {Found (\d+) net violations} $antenna_log -> violations] || $violations == 0} break
        repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
        detailed_placement
        global_connect
        detailed_route -output_drc $build/$stage.drc.rpt -droute_end_iter $route_iterations -verbose 1
    }
    set_thread_count $threads
}

# ============================================================================
# Routed detours
# ============================================================================

proc buffer_over_limits {round} {
    # repair_design judges a net that it changes by its placement estimate,
    # which misses the detours of the routed wire (172 fF estimated where
    # 501 fF were extracted), so it leaves such nets as they are. A driver over
    # its slew or load limit on the extracted wires gets a strong buffer beside
    # it that takes the whole net.
    tee -quiet -variable limit_log {report_check_types -max_capacitance -max_slew -violators}
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $limit_log] {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set net   [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal] && $candidate ni $drivers} { lappend drivers $candidate }
        }
    }
    set dbu [$::block getDefUnits]
    set inserted {}
    foreach driver $drivers {
        lassign [lrange [$driver getAvgXY] 1 2] x y
        set net [get_nets -of_objects [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
        insert_buffer -net [get_full_name $net] -buffer_cell $::eco_detour_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name detour${round}_[llength $inserted] -net_name detour${round}_[llength $inserted]_net
        lappend inserted $net
    }
    puts "round $round: [llength $drivers] drivers over their limits on routed wires get a buffer"
    return [llength $drivers]
}

# ============================================================================
# Shift-mode hold
# ============================================================================

# In shift every domain runs on core_clk, so the scan paths into the link
# registers and the pointer crossings are timed for hold there only. This
# session repairs hold against the shift constraints on the functional
# rounds' database, and the report stage reads functional setup again after
# it. Delay on these paths changes no functional path but the crossings,
# which have their own bound.
if {$step eq "shift"} {
    snapshot
    global_route -start_incremental
    transmit_untouched 1
    # Some nets are judged against their limits in shift only, because func's
    # case analysis holds them constant, so the functional rounds' limit repair
    # misses them (R16: a reset-path net of 368 fF on sg13g2_buf_1 against its
    # 300 fF limit in shift). They are repaired here.
    repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
    foreach corner $repair_corners {
        report_check_types -max_capacitance -max_slew -violators -corner $corner
    }
    slack_line "shift, repair_design"
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
    slack_line "shift, hold repair"
    transmit_untouched 0
    reroute_changes {}
} else {

    # ========================================================================
    # Functional rounds
    # ========================================================================

    # A second round repairs against the wires of the first, and its setup
    # margin adds whatever the first round lost between estimate and route.
    # The recover stage adds no cell, so it has rounds of its own.
    set setup_margin $eco_setup_margin
    set rounds [expr {$kind eq "fix" ? $fix_rounds : $kind eq "recover" ? 0 : $eco_rounds}]
    if {$kind eq "recover"} { recover_rounds }
    for {set round 1} {$round <= $rounds} {incr round} {

        snapshot
        global_route -start_incremental
        set stale {}
        if {$kind eq "repair"} {

            # ====================================================================
            # Tie cells and clock pin slew, first round
            # ====================================================================

            if {$round == 1} {
                set stale [share_ties]

                # Repair passes over clock nets, so a leaf buffer whose registers see
                # a slow edge is swapped for the next stronger one by hand. Macro
                # clock pins are left to their taps.
                set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
                set upsized {}
                foreach pin [all_registers -edge_triggered -clock_pins] {
                    if {[get_property $pin slew_max] < $eco_clock_slew} continue
                    set inst [sta::sta_to_db_inst [$pin instance]]
                    if {[[$inst getMaster] isBlock]} continue
                    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                        if {![$iterm isOutputSignal]} continue
                        set driver [$iterm getInst]
                        if {[$driver getName] in $upsized} continue
                        set size [lsearch -exact $buffer_sizes [[$driver getMaster] getName]]
                        if {$size < 0} {
                            puts [format "%s slew %.3f ns, its driver %s is left as it is" [get_full_name $pin] \
                                [get_property $pin slew_max] [[$driver getMaster] getName]]
                            continue
                        }
                        # A strongest buffer shares its loads with a twin on its input.
                        # Where that input net is full already, the far half of the
                        # loads gets a buffer of its own behind the driver.
                        set feed [[$driver findITerm A] getNet]
                        set fed  [llength [lmap load [$feed getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
                        if {$size == [llength $buffer_sizes] - 1 && $fed >= $cts_cluster_size} {
                            set loads  [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
                            set sorted [lsort -real -index 1 [lmap load $loads {list $load {*}[lrange [$load getAvgXY] 1 2]}]]
                            set moved  [lmap entry [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $entry 0}]
                            lassign [lrange [[lindex $moved 0] getAvgXY] 1 2] x y
                            insert_buffer -buffer_cell [[$driver getMaster] getName] \
                                -load_pins [lmap load $moved {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}] \
                                -location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]] \
                                -buffer_name [$driver getName]_far -net_name [$driver getName]_far_net
                            puts [format "%s slew %.3f ns, %d loads of %s move behind a buffer" [get_full_name $pin] \
                                [get_property $pin slew_max] [llength $moved] [$driver getName]]
                            lappend upsized [$driver getName]
                            continue
                        }
                        if {$size == [llength $buffer_sizes] - 1} {
                            set loads  [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
                            set sorted [lsort -real -index 1 [lmap load $loads {list $load {*}[lrange [$load getAvgXY] 1 2]}]]
                            set moved  [lmap entry [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $entry 0}]
                            set twin   [odb::dbInst_create $block [$driver getMaster] [$driver getName]_twin]
                            set output [odb::dbNet_create $block [$driver getName]_twin_net]
                            $output setSigType CLOCK
                            [$twin findITerm A] connect [[$driver findITerm A] getNet]
                            [$twin findITerm X] connect $output
                            foreach load $moved {
                                $load disconnect
                                $load connect $output
                            }
                            lassign [lrange [[lindex $moved 0] getAvgXY] 1 2] x y
                            $twin setLocation $x $y
                            $twin setPlacementStatus PLACED
                            puts [format "%s slew %.3f ns, %d loads of %s move to a twin" [get_full_name $pin] \
                                [get_property $pin slew_max] [llength $moved] [$driver getName]]
                            lappend upsized [$driver getName]
                            continue
                        }
                        puts [format "%s slew %.3f ns, %s becomes %s" [get_full_name $pin] [get_property $pin slew_max] \
                            [$driver getName] [lindex $buffer_sizes [expr {$size + 1}]]]
                        replace_cell [$driver getName] [lindex $buffer_sizes [expr {$size + 1}]]
                        lappend upsized [$driver getName]
                    }
                }
                puts "[llength $upsized] clock buffers made stronger"
            }

            # The transmit window was set by hand at the tree and is left alone.
            transmit_untouched 1

            # ====================================================================
            # Repair
            # ====================================================================

            buffer_over_limits $round
            repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
            slack_line "round $round, repair_design"
            # A buffer removed from a routed net can leave the incremental
            # global route without a segment at the pin (GRT-0703), so every
            # buffer stays.
            repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes \
                -skip_buffer_removal
            slack_line "round $round, setup repair"
        } else {
            fix_round $round
            transmit_untouched 1
        }
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
        slack_line "round $round, hold repair"
        set estimated [sta::time_sta_ui [sta::worst_slack_cmd max]]
        transmit_untouched 0

        reroute_changes $stale

        # ---- timing on the new wires ---------------------------------------------
        write_db $build/$stage.$round.odb
        load_parasitics $build/$stage.$round.odb $build/$stage.$round.spef
        file delete $build/$stage.$round.odb $build/$stage.$round.spef
        slack_line "round $round, routed"
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if {$setup >= 0 && $hold >= 0 && ($kind eq "repair" || [fix_done])} break
        set setup_margin [expr {$eco_setup_margin + max(0.0, $estimated - $setup)}]
        puts [format "round %d lost %.3f ns of setup to routing, next margin %.3f ns" $round \
            [expr {$estimated - $setup}] $setup_margin]
    }

    # Shift hold is left to the fix stage, which runs after this one.
    if {$kind ne "recover"} {
        write_db $build/$stage.func.odb
        set ::env(ECO_STEP) shift
        exec openroad -no_splash -exit [info script] >@ stdout 2>@ stderr
        file delete $build/$stage.func.odb
        exit
    }
}

# ============================================================================
# Fill and the database
# ============================================================================

filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose

stage_done $stage

# Nominal parasitics for the views and the skew report, written after the
# database because extraction drops the router's patches.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$stage.spef
