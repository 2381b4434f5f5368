# ============================================================================
# fix.tcl : last edits of the fix stage, measured on extracted wires
# ============================================================================

# eco.tcl sources this file for the fix stage (ECO_KIND=fix). It takes the
# recovered, routed database with its extracted parasitics at slow and fast,
# and each round edits only what those parasitics show to miss:
#
#   - a register tap whose latest flip-flop comes near the insertion limit
#     loses one of the delay buffers that balanced it on estimated wires;
#   - an SRAM clock pin that leads its DOUT registers by more than the target,
#     or sits further ahead of the latest flip-flop than the skew limit, gets
#     delay cells on its own branch (the tap was chosen on estimated wires);
#   - an SRAM output near the macro's load limit, and any driver over its slew
#     or load limit, gets a buffer beside it;
#   - a link whose transmit setup side comes near its limit gets one cell
#     more on its echoed clock, within the hold side's room;
#   - each setup miss is mended by sizing the gates of its path, one gate at a
#     time, each trial timed on the extracted wires, and where no size helps,
#     by taking out a run of setup repair buffers in series on the path, as a
#     timed trial too.
#
# Resizing keeps a net's extracted parasitics, so the timing of a sized gate is
# that of its routed wire. Only new cells' nets are estimated from placement.
# Hold is repaired after the edits, and the round's wires are extracted and
# timed again before the next round.

# ---- settings of this stage ---------------------------------------------------
set fix_rounds          3
# an SRAM clock pin is delayed where it leads its DOUT registers by more than
# fix_sram_most, to about fix_sram_early
set fix_sram_early      0.32
set fix_sram_most       0.40
# SRAM clock pins are kept within this of the latest flip-flop (limit 0.6 ns)
set fix_skew_within     0.55
# a tap whose latest flip-flop passes fix_insertion_most (limit 2.7 ns) loses
# a delay buffer ahead of its root, while every SRAM keeps its DOUT registers
# at least fix_sram_least behind its clock (limit 0.15 ns)
set fix_insertion_most  2.65
set fix_sram_least      0.19
set fix_insertion_moves 8
# delay cells for the SRAM branches, longest first
set fix_delay_cells     {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set fix_delay_tolerance 0.04
# drivers above this share of a slew or load limit get a buffer, read from the
# worst fix_limit_count pins of each corner
set fix_limit_share     0.98
set fix_limit_count     200
# SRAM outputs above this share of the macro's 64 fF get a buffer at the pin
set fix_sram_out_limit  0.064
set fix_sram_out_share  0.92
set fix_sram_out_buffer sg13g2_buf_4
# the transmit window's sides at slow (limits 0.2 and -0.35 ns); a link whose
# setup side passes fix_tx_setup gets one cell more on its echoed clock, one of
# fix_echo_cells, resized again in a later round if a side passes its mark
set fix_tx_setup_limit  0.2
set fix_tx_hold_limit   -0.35
set fix_tx_setup        0.19
set fix_tx_hold         -0.34
set fix_echo_cells      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1}
set fix_echo_outputs    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# the SDC's late derate on cells and nets, taken off the arrivals above
set fix_late_derate     1.05
# sizing aims for this setup slack on the extracted wires
set fix_setup_margin    0.05
set fix_sizing_moves    80

# ---- shared ---------------------------------------------------------------------

proc fix_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Nominal late arrival (the slow corner) of a pin, as the skew report judges
# it: the SDC's late derate is taken off.
proc fix_arrival {pin {edge rise}} {
    return [expr {[get_property $pin arrival_max_$edge] / $::fix_late_derate}]
}

# The sizes of a cell's family that the flow may use, weakest first.
proc fix_family {master} {
    if {![regexp {^(sg13g2_.+)_(\d+)$} $master -> base size]} { return {} }
    set sizes {}
    foreach cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> other]} continue
        if {$name in $::dont_use || $name in $::wrapper_cells} continue
        lappend sizes [list $other $name]
    }
    return [lmap entry [lsort -integer -index 0 -unique $sizes] {lindex $entry 1}]
}

proc fix_setup_slack {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# ============================================================================
# core_clk insertion
# ============================================================================

# The tap balance works on estimated wires, and a tap can land late once
# routed (R25: a gate tap's latest flip-flop at 2.758 ns and a register tap's
# at 2.761 ns against the 2.7 ns limit, where the block's mean was 2.472 ns).
# Such a tap loses the delay buffer of its chain whose neighbours stand
# closest, one at a time. A removal is kept only where the tap's latest
# arrival falls, the block's skew does not grow past fix_skew_within, and
# every SRAM's DOUT registers stay at least fix_sram_least behind its clock.

# The tap that clocks each core_clk flip-flop, as {tap {pin ...}}.
proc fix_tap_sinks {} {
    set taps [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
            set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[regexp {^clock_tap\d+_\d+_(registers|gates)$} [$inst getName]]} {
                dict lappend taps [$inst getName] $pin
                break
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} { set input [$inst findITerm CLK] }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    return $taps
}

# The delay buffers in series ahead of a tap's root, each driving only the
# next, nearest the root first.
proc fix_tap_chain {tap} {
    set chain {}
    set net [[[$::block findInst $tap] findITerm A] getNet]
    while {$net ne "NULL"} {
        set loads  [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        if {$driver eq "" || [llength $loads] != 1} break
        set inst [$driver getInst]
        if {![regexp {^tap_delay\d+$} [$inst getName]] || [$inst isDoNotTouch]} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# The DOUT registers of each SRAM, read once before any edit.
proc fix_dout_registers {} {
    set readers [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_cell} continue
        set ends [lmap path [find_timing_paths -through [get_pins [$inst getName]/B_DOUT*] -path_delay max \
                                 -group_path_count 256 -endpoint_path_count 1] {
            get_full_name [[get_property $path endpoint] instance]
        }]
        set pins {}
        foreach reader [lsort -unique $ends] {
            set pin [get_pins -quiet $reader/CLK]
            if {$pin ne ""} { lappend pins $pin }
        }
        if {![llength $pins]} { error "[$inst getName]: no DOUT register found" }
        dict set readers [$inst getName] $pins
    }
    return $readers
}

# Least lead of an SRAM clock on the mean of its DOUT registers.
proc fix_least_lead {readers} {
    set least 1e9
    dict for {name pins} $readers {
        set inst  [$::block findInst $name]
        set clock [fix_arrival [fix_pin [$inst findITerm A_CLK]]]
        set mean  [expr {[tcl::mathop::+ {*}[lmap pin $pins {fix_arrival $pin}]] / [llength $pins]}]
        set least [expr {min($least, $mean - $clock)}]
    }
    return $least
}

# Latest arrival of each tap, and the block's earliest and latest flip-flop.
proc fix_tap_arrivals {taps} {
    set latest [dict create]
    set low 1e9
    set high 0.0
    dict for {tap pins} $taps {
        set times [lmap pin $pins {fix_arrival $pin}]
        dict set latest $tap [tcl::mathfunc::max {*}$times]
        set low  [expr {min($low, [tcl::mathfunc::min {*}$times])}]
        set high [expr {max($high, [tcl::mathfunc::max {*}$times])}]
    }
    return [list $latest $low $high]
}

# Taps past fix_insertion_most that have a delay buffer left to take out and
# were not refused one already.
set fix_insertion_refused {}
proc fix_late_taps {latest} {
    set late {}
    dict for {tap time} $latest {
        if {$time <= $::fix_insertion_most || $tap in $::fix_insertion_refused} continue
        if {[llength [fix_tap_chain $tap]] < 2} continue
        lappend late [list $tap $time]
    }
    return [lsort -real -decreasing -index 1 $late]
}

# Returns the number of taps that are still past fix_insertion_most and
# could lose a delay buffer.
proc fix_insertion {round {edit 1}} {
    set taps [fix_tap_sinks]
    lassign [fix_tap_arrivals $taps] latest low high
    set past [llength [lmap {tap time} $latest {expr {$time > $::fix_insertion_most ? $tap : [continue]}}]]
    set late [fix_late_taps $latest]
    puts [format "core_clk flip-flops %.3f to %.3f ns, %d taps past %.3f ns, %d of them with a delay buffer to take out" \
        $low $high $past $::fix_insertion_most [llength $late]]
    if {!$edit || ![llength $late]} { return [llength $late] }

    set readers [fix_dout_registers]
    set moves 0
    foreach entry $late {
        lassign $entry tap time
        while {$time > $::fix_insertion_most && $moves < $::fix_insertion_moves} {
            set chain [fix_tap_chain $tap]
            if {[llength $chain] < 2} break
            # the buffer whose feed and load stand closest, so that the
            # joined wire is the shortest
            set best ""
            set span 1e18
            foreach inst [lrange $chain 0 end-1] {
                set feed [[[$inst findITerm A] getNet] getName]
                lassign [[[lindex [lmap term [[$::block findNet $feed] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getInst] getLocation] fx fy
                set load [lindex [lmap term [[[$inst findITerm X] getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
                lassign [[$load getInst] getLocation] lx ly
                set distance [expr {abs($fx - $lx) + abs($fy - $ly)}]
                if {$distance < $span} {
                    set span $distance
                    set best $inst
                }
            }
            set name  [$best getName]
            set undo  [fix_bypass [list $best]]
            lassign [fix_tap_arrivals $taps] now now_low now_high
            set after [dict get $now $tap]
            set lead  [fix_least_lead $readers]
            set skew  [expr {$now_high - $now_low}]
            if {$after < $time - 0.02 && $lead >= $::fix_sram_least
                && ($skew <= $::fix_skew_within || $skew <= $high - $low)} {
                puts [format "%s: %s taken out, latest flip-flop %.3f -> %.3f ns, skew %.3f ns, least SRAM lead %.3f ns" \
                    $tap $name $time $after $skew $lead]
                set time $after
                lassign [list $now_low $now_high] low high
                incr moves
                continue
            }
            puts [format "%s: with %s taken out, latest flip-flop %.3f ns, skew %.3f ns, least SRAM lead %.3f ns: kept" \
                $tap $name $after $skew $lead]
            fix_restore $undo
            lappend ::fix_insertion_refused $tap
            break
        }
    }
    puts "$moves tap delay buffers taken out"
    lassign [fix_tap_arrivals $taps] latest low high
    return [llength [fix_late_taps $latest]]
}

# ============================================================================
# SRAM clock branches
# ============================================================================

# The skew report judges core_clk skew with the SRAM clock pins at the slow
# corner without the derate. Each extracted database of this stage is also run
# through scripts/skew_report.tcl, as read_extracted reads it, and the
# report's distance from each SRAM clock pin to the latest core_clk sink sets
# that branch's delay where it exceeds this stage's own. A report that cannot
# be read stops the stage.
set fix_skew_figures [dict create]
proc fix_skew_read {command code result op} {
    if {$::kind ne "fix" || $::step ne "rounds"} return
    set work $::build/fix_skew
    file mkdir $work
    file delete -force $work/round.odb $work/round.spef $work/round.txt
    file link -symbolic $work/round.odb  [file normalize $::env(ECO_DB)]
    file link -symbolic $work/round.spef [file normalize [lindex $command 1]]
    # The report exits 1 when a limit is missed; only its text is read.
    catch {exec env SKEW_DB=$work/round.odb SKEW_CORNER=slow SKEW_REPORT=$work/round.txt \
               openroad -no_splash -exit $::root/scripts/skew_report.tcl > $work/round.log 2>@1}
    if {![file exists $work/round.txt]} { error "skew report of [file tail $::env(ECO_DB)] not written, see $work/round.log" }
    set handle [open $work/round.txt]
    set text [read $handle]
    close $handle
    if {![regexp -line {parasitics\s+extracted, round\.spef$} $text]} {
        error "skew report of [file tail $::env(ECO_DB)] did not read its extracted parasitics"
    }
    if {![regexp -line {core_clk sinks with the \d+ SRAM clock pins, ([\d.]+) to ([\d.]+) ns} $text -> low latest]} {
        error "skew report of [file tail $::env(ECO_DB)]: no core_clk sink line"
    }
    set macros [dict create]
    foreach {line name a_clock b_clock} [regexp -all -inline -line \
            {^\s+(\S+memory\.macro)\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+-?[\d.]+$} $text] {
        dict set macros $name [list $a_clock $b_clock]
    }
    set srams [llength [lmap inst [$::block getInsts] {expr {[[$inst getMaster] getName] eq $::sram_cell ? $inst : [continue]}}]]
    if {[dict size $macros] != $srams} {
        error "skew report of [file tail $::env(ECO_DB)]: [dict size $macros] SRAM rows for $srams SRAMs"
    }
    set ::fix_skew_figures [dict create latest $latest macros $macros]
    puts [format "skew report of %s: core_clk sinks %.3f to %.3f ns" [file tail $::env(ECO_DB)] $low $latest]
}
trace add execution read_extracted leave fix_skew_read

# Returns the number of macros still outside the target.
proc fix_sram_clocks {round {edit 1}} {
    set latest 0.0
    foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set latest [expr {max($latest, [fix_arrival $pin])}]
    }
    set outside 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_cell} continue
        set clocks [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
        set readers {}
        # The path ends are read before any other timing query frees them.
        set ends [lmap path [find_timing_paths -through [get_pins [$inst getName]/B_DOUT*] -path_delay max \
                                 -group_path_count 256 -endpoint_path_count 1] {
            get_full_name [[get_property $path endpoint] instance]
        }]
        foreach reader [lsort -unique $ends] {
            if {[get_pins -quiet $reader/CLK] eq ""} continue
            lappend readers [fix_arrival [get_pins $reader/CLK]]
        }
        if {![llength $readers]} { error "[$inst getName]: no DOUT register found" }
        set mean   [expr {[tcl::mathop::+ {*}$readers] / [llength $readers]}]
        set clock  [fix_arrival [fix_pin [lindex $clocks 0]]]
        set target [expr {max($mean - $::fix_sram_early, $latest - $::fix_skew_within)}]
        set lead   [expr {$mean - $clock}]
        set behind [expr {$latest - $clock}]
        # the report's distance, and the delay that brings it to the target
        if {![dict exists $::fix_skew_figures macros]} { error "no skew report read before the SRAM clock branches" }
        set plain [string map [list "\\" ""] [$inst getName]]
        if {![dict exists $::fix_skew_figures macros $plain]} { error "$plain: no row in the skew report" }
        set reported [expr {[dict get $::fix_skew_figures latest] - [tcl::mathfunc::min {*}[dict get $::fix_skew_figures macros $plain]]}]
        set target [expr {max($target, $clock + $reported - $::fix_skew_within)}]
        puts [format "%s: clock %.3f ns, DOUT registers %.3f ns, lead %.3f ns, %.3f ns before the latest flip-flop (report %.3f ns)" \
            [$inst getName] $clock $mean $lead $behind $reported]
        if {$lead <= $::fix_sram_most && max($behind, $reported) <= $::fix_skew_within + $::fix_delay_tolerance} continue
        incr outside
        if {!$edit} continue

        # Delay cells go between the branch and the two clock pins, each one
        # the longest that does not pass the target by more than the
        # tolerance.
        set count 0
        while {$target - $clock > $::fix_delay_tolerance && $count < 4} {
            lassign [lrange [[lindex $clocks 0] getAvgXY] 1 2] x y
            regsub -all {[^A-Za-z0-9_]+} fix${round}_[$inst getName]_delay$count _ name
            set buffer [insert_buffer -load_pins [lmap iterm $clocks {fix_pin $iterm}] \
                -buffer_cell [lindex $::fix_delay_cells 0] -buffer_name $name -net_name ${name}_net \
                -location [list [expr {double($x) / [$::block getDefUnits]}] [expr {double($y) / [$::block getDefUnits]}]]]
            [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
            foreach cell $::fix_delay_cells {
                replace_cell $buffer $cell
                set now [fix_arrival [fix_pin [lindex $clocks 0]]]
                if {$now - $target <= $::fix_delay_tolerance} break
            }
            puts [format "  %s %s: clock %.3f ns, target %.3f ns" [get_full_name $buffer] $cell $now $target]
            set clock $now
            incr count
        }
    }
    return $outside
}

# ============================================================================
# SRAM outputs
# ============================================================================

# A DOUT pin drives the wire to its register, and the macro allows 64 fF. The
# limit report of the two-corner session listed none of these pins where the
# net's own load read 64.86 fF, as sign-off read it (R08), so each output's
# load is read from its net, and one above fix_sram_out_share of the limit gets
# a buffer beside the pin. Returns the number of outputs above that share.
proc fix_sram_outputs {round {edit 1}} {
    set over 0
    set dbu [$::block getDefUnits]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_cell} continue
        foreach iterm [$inst getITerms] {
            if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            # timing names drop the netlist's escapes that database names keep
            set net [string map {\\ {}} [[$iterm getNet] getName]]
            tee -quiet -variable text [list report_net -digits 5 $net]
            if {![regexp {Total capacitance: [\d.]+-([\d.]+)} $text -> load]} {
                error "no capacitance read for $net"
            }
            if {$load <= $::fix_sram_out_share * $::fix_sram_out_limit} continue
            incr over
            puts [format "%s/%s: %.2f fF" [$inst getName] [[$iterm getMTerm] getName] [expr {$load * 1000}]]
            if {!$edit} continue
            lassign [lrange [$iterm getAvgXY] 1 2] x y
            regsub -all {[^A-Za-z0-9_]+} fix${round}_[$inst getName]_[[$iterm getMTerm] getName] _ name
            insert_buffer -net $net -buffer_cell $::fix_sram_out_buffer \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net
        }
    }
    return $over
}

# ============================================================================
# Drivers near their limits
# ============================================================================

# In a session with two corners, report_check_types -violators lists none of
# the slow corner's misses (R08c: place10334/X at 600.8 fF against 600 fF,
# which sign-off read too), while the worst pins of each corner are listed
# with their slack. Those are read corner by corner, and the driver of each
# pin above fix_limit_share of its limit gets a buffer beside it. Returns the
# number of drivers found.
proc fix_limits {round {edit 1}} {
    set drivers {}
    foreach corner $::repair_corners {
        tee -quiet -variable text [list report_check_types -max_capacitance -max_slew \
            -max_count $::fix_limit_count -digits 5 -corner $corner]
        foreach {line pin limit value} [regexp -all -inline -line \
                {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+[-\d.]+ \((?:VIOLATED|MET)\)$} $text] {
            if {$value <= $::fix_limit_share * $limit} continue
            set split [string last / $pin]
            set inst  [$::block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]]
            if {$inst eq "NULL"} { error "no instance for $pin" }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && $iterm ni $drivers} {
                    puts [format "%s: %.4f against %.4f at %s" $pin $value $limit $corner]
                    lappend drivers $iterm
                }
            }
        }
    }
    if {!$edit} { return [llength $drivers] }
    set dbu [$::block getDefUnits]
    foreach driver $drivers {
        lassign [lrange [$driver getAvgXY] 1 2] x y
        set net [string map {\\ {}} [[$driver getNet] getName]]
        insert_buffer -net $net -buffer_cell $::eco_detour_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name fix${round}_limit -net_name fix${round}_limit_net
    }
    return [llength $drivers]
}

# ============================================================================
# Transmit window
# ============================================================================

# Within a link every bit is held against one echoed clock, and the setup and
# hold sides (1.05 D - 0.95 C at most 0.2 ns, 0.95 D - 1.05 C at least
# -0.35 ns) bind at the slow corner. A bit whose data path is longer than the
# others (an inverter behind its flip-flop) can pass the setup side; stronger
# cells on it only load the flip-flop more. Instead the echoed clock of that
# link gets one cell more ahead of its output buffer, the one of the trials
# that leaves the larger of the two sides' least margin. Returns the worst
# setup and hold sides of a link.
# The output buffer of tx_clkN.
proc fix_echo_output {link} {
    foreach iterm [[[sta::sta_to_db_port [get_ports tx_clk$link]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "tx_clk$link has no output buffer"
}

# The echoed clock is read at its output buffer's pin, since the timer keeps
# the arrival at the port, where tx_clkN is defined, from before an edit; the
# short wire to the port is left out.
proc fix_sides {link} {
    set clock [fix_arrival [get_pins [[fix_echo_output $link] getName]/X]]
    set setup -1e9
    set hold  1e9
    for {set bit 0} {$bit < 36} {incr bit} {
        set port  [sta::get_port_pin [get_ports "tx_data$link\[$bit\]"]]
        set rise  [fix_arrival $port rise]
        set fall  [fix_arrival $port fall]
        set setup [expr {max($setup, 1.05 * max($rise, $fall) - 0.95 * $clock)}]
        set hold  [expr {min($hold, 0.95 * min($rise, $fall) - 1.05 * $clock)}]
    }
    return [list $setup $hold]
}

proc fix_margin {sides} {
    lassign $sides setup hold
    return [expr {min($::fix_tx_setup_limit - $setup, $hold - $::fix_tx_hold_limit)}]
}

# Returns the number of links with a side past its mark.
proc fix_transmit {round {edit 1}} {
    set over 0
    foreach link {0 1 2} {
        set sides [fix_sides $link]
        puts [format "link %d: setup side %.3f ns, hold side %.3f ns at slow" $link {*}$sides]
        lassign $sides setup hold
        if {$setup <= $::fix_tx_setup && $hold >= $::fix_tx_hold} continue
        incr over
        if {!$edit} continue

        # A cell that an earlier round put on this link's echoed clock is
        # tried again in each size, on its extracted wires; otherwise one is
        # put beside the output buffer.
        set output [fix_echo_output $link]
        set driver [[[$output findITerm A] getNet] getITerms]
        set buffer ""
        foreach iterm $driver {
            if {[$iterm isOutputSignal] && [string match fix*_echo$link* [[$iterm getInst] getName]]} {
                set buffer [get_cells [[$iterm getInst] getName]]
            }
        }
        if {$buffer eq ""} {
            if {$setup <= $::fix_tx_setup} {
                puts "  link $link: hold side past its mark with no cell to take off"
                continue
            }
            lassign [lrange [$output getLocation] 0 1] x y
            set dbu [$::block getDefUnits]
            set buffer [insert_buffer -load_pins [list [get_pins [$output getName]/A]] \
                -buffer_cell [lindex $::fix_echo_cells 0] -buffer_name fix${round}_echo$link \
                -net_name fix${round}_echo${link}_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
            [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
            set sides [fix_sides $link]
        }
        # Each size of the cell is tried with each size of the output buffer,
        # whose drive trims the step that the cell adds.
        set pad  [get_cells [$output getName]]
        set best [list [get_property $buffer ref_name] [get_property $pad ref_name]]
        set best_margin [fix_margin $sides]
        foreach cell $::fix_echo_cells {
            foreach size $::fix_echo_outputs {
                replace_cell $buffer $cell
                replace_cell $pad $size
                set trial [fix_sides $link]
                puts [format "  %s, output %s: setup side %.3f ns, hold side %.3f ns" $cell $size {*}$trial]
                if {[fix_margin $trial] > $best_margin + 0.001} {
                    set best [list $cell $size]
                    set best_margin [fix_margin $trial]
                }
            }
        }
        replace_cell $buffer [lindex $best 0]
        replace_cell $pad [lindex $best 1]
        puts [format "  %s %s, output %s kept: setup side %.3f ns, hold side %.3f ns" [get_full_name $buffer] \
            {*}$best {*}[fix_sides $link]]
    }
    return $over
}

# ============================================================================
# Setup by sizing, and repair buffers taken out
# ============================================================================

# The larger sizes of a cell's family, next one first.
proc fix_larger_all {master} {
    set family [fix_family $master]
    set index  [lsearch -exact $family $master]
    if {$index < 0} { return {} }
    return [lrange $family [expr {$index + 1}] end]
}

# Runs of repair buffers in series on a path (the cells in path order), each
# run a list of cell names. Only the buffers that timing repair put in for
# setup (rebuffer*, split*) are taken: hold, limit, port, clock and placement
# buffers keep their reasons. A run whose last buffer drives a port is left.
proc fix_buffer_runs {cells} {
    set runs {}
    set run {}
    foreach name [concat $cells [list ""]] {
        set inst [expr {$name eq "" ? "NULL" : [sta::sta_to_db_inst [get_cells $name]]}]
        if {$inst ne "NULL" && [regexp {^(rebuffer|split)\d+$} [$inst getName]]
            && [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend run $inst
            continue
        }
        if {[llength $run]} {
            set last [[[lindex $run end] findITerm X] getNet]
            set feed [[[lindex $run 0] findITerm A] getNet]
            if {[llength [$last getBTerms]] == 0 && [llength [$feed getBTerms]] == 0
                && [$feed getSigType] ne "CLOCK"} {
                lappend runs $run
            }
        }
        set run {}
    }
    return $runs
}

# Takes a run out: every load of the run's outputs moves to the net that feeds
# its first buffer, and the buffers and their output nets are removed. The
# edits go through the database inside the round's incremental route, so the
# router sees each pin change. Returns what puts the run back.
proc fix_bypass {run} {
    set feed  [[[lindex $run 0] findITerm A] getNet]
    lappend ::fix_bypassed [$feed getName]
    set names [lmap inst $run {$inst getName}]
    set cells {}
    set loads {}
    foreach inst $run {
        set out [[$inst findITerm X] getNet]
        lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                           [[[$inst findITerm A] getNet] getName] [$out getName]]
        foreach iterm [$out getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $names} continue
            lappend loads [list $iterm [$out getName]]
        }
    }
    foreach entry $loads {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $feed
    }
    foreach inst $run {
        set out [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    return [list $cells $loads]
}

proc fix_restore {undo} {
    lassign $undo cells loads
    foreach entry $cells {
        lassign $entry name master location orient input output
        odb::dbNet_create $::block $output
    }
    foreach entry $cells {
        lassign $entry name master location orient input output
        set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect [$::block findNet $input]
        [$inst findITerm X] connect [$::block findNet $output]
    }
    foreach entry $loads {
        lassign $entry iterm output
        $iterm disconnect
        $iterm connect [$::block findNet $output]
    }
}

# On the worst path, each gate in turn is tried at each larger size, and the
# trial that gives the best worst slack is kept. Where no size helps, each run
# of setup repair buffers in series on the path is tried taken out (repair can
# leave such a run on a path whose gate ahead drives the loads as well
# itself), and a run is left out where that gives a better worst slack and no
# more drivers near their limits. An endpoint that no trial improves is left,
# and reported.
proc fix_setup {} {
    set moves 0
    while {$moves < $::fix_sizing_moves} {
        set before [fix_setup_slack]
        if {$before >= $::fix_setup_margin} break
        # The path's gates are read before any trial frees the path.
        set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
        set endpoint [get_full_name [get_property $path endpoint]]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            lappend cells [get_full_name [$pin instance]]
        }
        set best ""
        set best_slack $before
        foreach name $cells {
            set cell [get_cells $name]
            set db   [sta::sta_to_db_inst $cell]
            if {[[$db getMaster] isBlock] || [$db isDoNotTouch]} continue
            if {[get_pins -quiet [get_full_name $cell]/CLK] ne ""} continue
            set master [get_property $cell ref_name]
            foreach larger [fix_larger_all $master] {
                replace_cell $cell $larger
                set trial [fix_setup_slack]
                replace_cell $cell $master
                if {$trial > $best_slack + 0.001} {
                    set best [list $cell $master $larger]
                    set best_slack $trial
                }
            }
        }
        if {$best ne ""} {
            lassign $best cell master larger
            replace_cell $cell $larger
            incr moves
            puts [format "setup %.3f -> %.3f ns: %s %s becomes %s" $before $best_slack [get_full_name $cell] $master $larger]
            continue
        }
        set limits [fix_limits 0 0]
        set taken ""
        foreach run [fix_buffer_runs $cells] {
            set names [lmap inst $run {$inst getName}]
            set undo  [fix_bypass $run]
            set trial [fix_setup_slack]
            set now   [fix_limits 0 0]
            if {$trial > $before + 0.001 && $now <= $limits} {
                set taken $names
                puts [format "setup %.3f -> %.3f ns: repair buffers %s taken out" $before $trial [join $names ", "]]
                break
            }
            puts [format "setup %.3f ns, %.3f ns with %s taken out, %d drivers near limits: kept" \
                $before $trial [join $names ", "] $now]
            fix_restore $undo
        }
        if {$taken ne ""} {
            incr moves
            continue
        }
        puts [format "setup %.3f ns at %s: no larger size and no repair buffer run taken out helps" $before $endpoint]
        break
    }
    puts "$moves setup edits"
}

# ============================================================================
# A round, and the test after it
# ============================================================================

# Where the trials of the first round leave the worst path below the margin,
# the repair stage's setup repair runs too. A net whose pins changed after its
# global route (an antenna diode put in after routing, or the loads of a run
# taken out) has a route to only some of its pins, and buffering stops on it
# (RSZ-0074), so such nets are held untouched while the repair runs. After a
# round's route that happens on nets that the round changed, so later rounds
# make trials only.
set fix_bypassed {}

proc fix_repair {round} {
    if {[fix_setup_slack] >= $::fix_setup_margin} return
    set names [lsort -unique $::fix_bypassed]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::antenna_cell} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend names [[$iterm getNet] getName] }
        }
    }
    set held {}
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    transmit_untouched 1
    repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -max_passes $::repair_passes \
        -skip_buffer_removal
    transmit_untouched 0
    foreach net $held { $net setDoNotTouch 0 }
    slack_line "round $round, setup repair, [llength $held] nets held"
}

# The shift session's limit repair buffers nets that carry functional paths
# too (R20: three sg13g2_buf_1 on the arbiter's reset copy, which then missed
# setup by 0.876 ns into the slot tables), and that session times shift only.
# Every buffer that its repair_design puts in takes the detour buffer's size.
proc fix_shift_enter {args} {
    set ::fix_shift_cells [dict create]
    foreach inst [$::block getInsts] { dict set ::fix_shift_cells [$inst getName] 1 }
}

proc fix_shift_leave {args} {
    set sized 0
    foreach inst [$::block getInsts] {
        if {[dict exists $::fix_shift_cells [$inst getName]]} continue
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        replace_cell [$inst getName] $::eco_detour_buffer
        incr sized
    }
    puts "shift, $sized buffers of the limit repair take $::eco_detour_buffer"
}

if {$::step eq "shift"} {
    trace add execution repair_design enter fix_shift_enter
    trace add execution repair_design leave fix_shift_leave
}

proc fix_round {round} {
    fix_insertion $round
    fix_sram_clocks $round
    fix_sram_outputs $round
    fix_limits $round
    fix_transmit $round
    fix_setup
    if {$round == 1} { fix_repair $round }
    slack_line "round $round, fixes"
}

# True when the extracted wires of the last round show nothing left to fix.
proc fix_done {} {
    set taps [fix_insertion 0 0]
    set sram [fix_sram_clocks 0 0]
    set outs [fix_sram_outputs 0 0]
    set tx   [fix_transmit 0 0]
    set limits [fix_limits 0 0]
    puts "left after the round: $taps late taps, $sram SRAM clock pins, $outs SRAM outputs, $tx links' transmit sides, $limits limit misses"
    return [expr {$taps == 0 && $sram == 0 && $outs == 0 && $tx == 0 && $limits == 0}]
}
