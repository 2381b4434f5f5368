# ============================================================================
# skew_report.tcl : clock tree, link skew and transmit window report
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 2

set database $::env(SKEW_DB)
set corner   $::env(SKEW_CORNER)
set report   $::env(SKEW_REPORT)

# extracted parasitics of this corner, if the flow wrote them
set spef ""
set nominal 0
foreach candidate [list [file rootname $database].$corner.spef [file rootname $database].spef] {
    if {[file exists $candidate]} {
        set spef $candidate
        set nominal [expr {$candidate eq "[file rootname $database].spef"}]
        break
    }
}

read_libraries $corner
read_db $database
read_sdc $root/constraints/lsi_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# The flow writes nominal extraction, and the corner takes its capacitance
# scale as sign-off's extraction does (1.12 at slow).
if {$spef ne "" && $nominal} {
    read_extracted $spef [list $corner] 0
    set parasitics "extracted, [file tail $spef]"
    set scale "[dict get $corner_cap_scale $corner], the corner's"
} elseif {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
    set scale "as written"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
    set scale "nominal, the platform's wire values"
}

# Every figure is a nominal arrival at the corner. The 5% variation is applied
# only where the transmit window's rule asks for it.
unset_timing_derate
set block [ord::get_db_block]

# ============================================================================
# Limits
# ============================================================================

set core_insertion_limit 2.7
set core_skew_limit      0.6
set rx_insertion_limit   1.2
set lane_spread_limit    0.2
set link_spread_limit    0.5
set tx_window_limit      0.4
set tx_setup_limit       0.2
set tx_hold_limit        -0.35
set sram_early_target    0.3
set sram_early_margin    0.15
set utilization_limit    52.0

# ============================================================================
# Shared steps
# ============================================================================

set lines  {}
set misses 0

proc line {text} {
    lappend ::lines $text
}

# One checked figure: name, value in ns or %, limit and the relation that passes.
proc check {name value relation limit} {
    set pass [expr "\$value $relation \$limit"]
    if {!$pass} { incr ::misses }
    line [format "  %-44s %9.3f  %2s %8.3f  %s" $name $value $relation $limit [expr {$pass ? "ok" : "MISS"}]]
}

proc arrival {pin side {edge rise}} {
    return [get_property $pin arrival_${side}_$edge]
}

proc port_arrival {name side edge} {
    return [get_property [sta::get_port_pin [get_ports $name]] arrival_${side}_$edge]
}

proc stats {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $low $high [expr {$sum / [llength $values]}]]
}

# Database names keep the netlist's escapes, and timing names drop them.
proc plain {name} {
    return [string map {\\ {}} $name]
}

# The flip-flops whose D pin a net reaches, through buffers only.
proc registers_behind {net {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 6} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
            lappend found [plain [$inst getName]]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set output [$inst findITerm X]
            if {$output ne "NULL"} {
                lappend found {*}[registers_behind [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# ============================================================================
# Flip-flop clock arrivals by clock
# ============================================================================

set macros {}
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [plain [$inst getName]]
        lappend macro_insts [list [plain [$inst getName]] $inst]
    }
}

set latency  [dict create]
set clock_of [dict create]
set by_clock [dict create]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set owner [regsub {/[^/]+$} [get_full_name $pin] {}]
    if {$owner in $macros} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        incr unclocked
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set time  [arrival $pin max]
    dict set latency $owner $time
    dict set clock_of $owner $clock
    dict lappend by_clock $clock $time
}

line "Clock tree report of lsi"
line ""
line [format "  %-12s %s" database [file normalize $database]]
line [format "  %-12s %s" corner $corner]
line [format "  %-12s %s" parasitics $parasitics]
line [format "  %-12s %s" capacitance $scale]
line [format "  %-12s %s" arrivals "nominal, rising edge, from the clock pin"]
line [format "  %-12s %d without exactly one clock, left out" flip-flops $unclocked]
line ""

# ============================================================================
# core_clk and hclk
# ============================================================================

# The SRAM clock pins are core_clk sinks too, so their deliberate lead
# counts inside the skew limit.
set sram_clocks {}
foreach entry $macro_insts {
    set name [[lindex $entry 1] getName]
    foreach port {A_CLK B_CLK} { lappend sram_clocks [arrival [get_pins $name/$port] max] }
}
lassign [stats [dict get $by_clock core_clk]] count core_low core_high core_mean
lassign [stats [concat [dict get $by_clock core_clk] $sram_clocks]] sinks sink_low sink_high sink_mean
line "1 core_clk and hclk"
line ""
line [format "  core_clk flip-flops %d, insertion %.3f to %.3f ns, mean %.3f ns" $count $core_low $core_high $core_mean]
line [format "  core_clk sinks with the %d SRAM clock pins, %.3f to %.3f ns" [llength $sram_clocks] $sink_low $sink_high]
check "core_clk insertion" $sink_high <= $core_insertion_limit
check "core_clk skew, SRAM clock pins included" [expr {$sink_high - $sink_low}] <= $core_skew_limit
check "core_clk skew of the flip-flops" [expr {$core_high - $core_low}] <= $core_skew_limit

# hclk has no limit of its own. Its offset from core_clk is shown because
# paths between the two are timed as synchronous.
lassign [stats [dict get $by_clock hclk]] count host_low host_high host_mean
line [format "  hclk flip-flops %d, insertion %.3f to %.3f ns, mean %.3f ns" $count $host_low $host_high $host_mean]
line [format "  hclk against core_clk, mean %+.3f ns, widest %.3f ns" [expr {$host_mean - $core_mean}] \
    [expr {max($core_high, $host_high) - min($core_low, $host_low)}]]
line ""

# ============================================================================
# SRAM clock pins against their DOUT registers
# ============================================================================

line "2 SRAM clock pins against their DOUT registers"
line ""
line [format "  %-48s %7s %7s %7s %7s" macro A_CLK B_CLK DOUT_ff early]
set sram_rows {}
foreach entry [lsort -dictionary -index 0 $macro_insts] {
    lassign $entry plain_name inst
    set name [$inst getName]
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match {B_DOUT*} [[$iterm getMTerm] getName]]} continue
        lappend registers {*}[registers_behind [$iterm getNet]]
    }
    set times [lmap register [lsort -unique $registers] {dict get $latency $register}]
    if {![llength $times]} {
        line [format "  %-48s no DOUT register found" $plain_name]
        incr misses
        continue
    }
    lassign [stats $times] count low high mean
    set a_clock [arrival [get_pins $name/A_CLK] max]
    set b_clock [arrival [get_pins $name/B_CLK] max]
    set early   [expr {$mean - max($a_clock, $b_clock)}]
    line [format "  %-48s %7.3f %7.3f %7.3f %7.3f" $plain_name $a_clock $b_clock $mean $early]
    lappend sram_rows $early
}
# The 0.8 ns lead is set for the slow corner, where the read path and the
# macro's input hold are budgeted. Faster corners keep only its sign.
if {[llength $sram_rows]} {
    lassign [stats $sram_rows] count low high mean
    if {$corner eq "slow"} {
        check "SRAM clock early, least" $low >= [expr {$sram_early_target - $sram_early_margin}]
        check "SRAM clock early, most" $high <= [expr {$sram_early_target + $sram_early_margin}]
    } else {
        check "SRAM clock early, least" $low > 0.0
    }
}
line ""

# ============================================================================
# Checker links: capture registers
# ============================================================================

line "3 rx_clkN capture registers"
line ""
line [format "  %-8s %-6s %5s %9s %9s %9s" link lane count low high spread]
set captured [dict create]
foreach link {0 1 2} {
    set lanes [dict create]
    foreach bterm [$block getBTerms] {
        set port [plain [$bterm getName]]
        if {[regexp "^rx_data$link\\\[(\\d+)\\\]\$" $port -> bit]} {
            set lane [expr {$bit / 20}]
        } elseif {[regexp "^rx_par$link\\\[(\\d+)\\\]\$" $port -> bit]} {
            set lane $bit
        } else {
            continue
        }
        foreach register [registers_behind [$bterm getNet]] {
            dict lappend lanes $lane [dict get $latency $register]
            dict set captured $register 1
        }
    }
    set all {}
    set worst_lane 0.0
    foreach lane [lsort -integer [dict keys $lanes]] {
        set times [dict get $lanes $lane]
        lappend all {*}$times
        lassign [stats $times] count low high mean
        line [format "  rx_clk%-2d %-6d %5d %9.3f %9.3f %9.3f" $link $lane $count $low $high [expr {$high - $low}]]
        set worst_lane [expr {max($worst_lane, $high - $low)}]
    }
    if {[llength $all] != 84} {
        line "  rx_clk$link has [llength $all] capture registers where 84 are expected"
        incr misses
    }
    if {![llength $all]} continue
    lassign [stats $all] count low high mean
    check "rx_clk$link insertion" $high <= $rx_insertion_limit
    check "rx_clk$link spread, worst lane" $worst_lane <= $lane_spread_limit
    check "rx_clk$link spread, link" [expr {$high - $low}] <= $link_spread_limit
    line ""
}

# The limits above are the capture registers'. The rest of each link's rx_clkN
# registers (elastic-buffer entries, pointer synchronizers) are given for
# information.
foreach link {0 1 2} {
    set times {}
    dict for {owner clock} $clock_of {
        if {$clock eq "rx_clk$link" && ![dict exists $captured $owner]} { lappend times [dict get $latency $owner] }
    }
    if {![llength $times]} continue
    lassign [stats $times] count low high mean
    line [format "  rx_clk%d deeper registers %d, insertion %.3f to %.3f ns, mean %.3f ns (information)" \
        $link $count $low $high $mean]
}
line ""

# ============================================================================
# Checker links: start-up aperture
# ============================================================================

# The transmit buffer's start-up samples the core-side write pointer with an
# rx_clkN register. Its decision flips at the phase p_a of rx_clkN after
# core_clk at which the pointer's arrival at that register meets its clock.
line "4 Transmit start-up aperture p_a"
line ""
foreach link {0 1 2} {
    set phases {}
    foreach inst [$block getInsts] {
        if {![string match "g_pair\\\[$link\\\].u_link_tx.g_wr_sync*stage1_reg" [plain [$inst getName]]]} continue
        set name [$inst getName]
        set data [expr {max([arrival [get_pins $name/D] max rise], [arrival [get_pins $name/D] max fall])}]
        lappend phases [expr {$data - [arrival [get_pins $name/CLK] max]}]
    }
    if {[llength $phases]} {
        lassign [stats $phases] count low high mean
        line [format "  rx_clk%d  %d pointer bits, p_a %.3f to %.3f ns" $link $count $low $high]
    } else {
        line "  rx_clk$link  pointer synchronizer not found"
        incr misses
    }
}
line ""

# ============================================================================
# Transmit window at the pins
# ============================================================================

# D is each bit's path from the rx_clkN pin to its tx_dataN pin, and C the
# echoed clock's path to tx_clkN. Late data is taken against the early clock
# and early data against the late clock.
line "5 Transmit window, each bit against its echoed clock"
line ""
line [format "  %-14s %7s %7s %7s %7s %9s %9s  %s" bit D_late D_early C_late C_early setup hold status]
foreach link {0 1 2} {
    set clock_late  [port_arrival tx_clk$link max rise]
    set clock_early [port_arrival tx_clk$link min rise]
    set worst_late  -1e9
    set worst_early 1e9
    set worst_setup -1e9
    set worst_hold  1e9
    for {set bit 0} {$bit < 36} {incr bit} {
        set port "tx_data$link\[$bit\]"
        set late  [expr {max([port_arrival $port max rise], [port_arrival $port max fall])}]
        set early [expr {min([port_arrival $port min rise], [port_arrival $port min fall])}]
        set setup [expr {1.05 * $late - 0.95 * $clock_early}]
        set hold  [expr {0.95 * $early - 1.05 * $clock_late}]
        set pass  [expr {$late - $clock_early <= $tx_window_limit && $early - $clock_late >= -$tx_window_limit
                         && $setup <= $tx_setup_limit && $hold >= $tx_hold_limit}]
        line [format "  %-14s %7.3f %7.3f %7.3f %7.3f %9.3f %9.3f  %s" $port $late $early $clock_late \
            $clock_early $setup $hold [expr {$pass ? "ok" : "MISS"}]]
        set worst_late  [expr {max($worst_late, $late - $clock_early)}]
        set worst_early [expr {min($worst_early, $early - $clock_late)}]
        set worst_setup [expr {max($worst_setup, $setup)}]
        set worst_hold  [expr {min($worst_hold, $hold)}]
    }
    line ""
    check "tx_data$link latest bit after tx_clk$link" $worst_late <= $tx_window_limit
    check "tx_data$link earliest bit after tx_clk$link" $worst_early >= -$tx_window_limit
    check "tx_data$link setup side 1.05 D - 0.95 C" $worst_setup <= $tx_setup_limit
    check "tx_data$link hold side 0.95 D - 1.05 C" $worst_hold >= $tx_hold_limit
    line ""
}

# ============================================================================
# Utilization
# ============================================================================

# Cells and macros against the core area. Fillers, decaps and taps are left
# out because they only fill what placement left free.
set dbu  [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
line "6 Utilization"
line ""
line [format "  cells and macros %.0f um2 in a core of %.0f um2" $used $core_area]
check "utilization, %" [expr {100.0 * $used / $core_area}] <= $utilization_limit
line ""

# ============================================================================
# Verdict
# ============================================================================

line [expr {$misses ? "SKEW FAIL $misses misses at the $corner corner" : "SKEW PASS at the $corner corner"}]
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {$misses ? 1 : 0}]
