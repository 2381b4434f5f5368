# ============================================================================
# cts.tcl : clock trees, hand-built branches and timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build/3_place.odb
read_constraints $root/constraints/lsi_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top
set_dont_use [concat $dont_use $wrapper_cells]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc cells_named {pattern} {
    set found {}
    foreach inst [get_cells -quiet $pattern] { lappend found [sta::sta_to_db_inst $inst] }
    return $found
}

proc one_cell {pattern} {
    set found [cells_named $pattern]
    if {[llength $found] != 1} { error "[llength $found] cells match $pattern" }
    return [lindex $found 0]
}

# The registers whose D pin a net reaches, through buffers only.
proc registers_behind {net {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 6} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
            lappend found [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend found {*}[registers_behind [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

# ============================================================================
# Tie cells
# ============================================================================

# Placement left one tie cell for every constant pin. They are shared before
# the tree, and the gaps are taken by the tree and repair buffers.
share_ties

# ============================================================================
# Clock pins held out of the tree builder
# ============================================================================

# The tree builder would put the SRAMs on a macro tree and the transmit
# flip-flops deep in the rx_clkN tree. Their clock pins are taken off before
# the trees are built and hung on hand-built branches after.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
    foreach pin $pins { $pin disconnect }
    lappend sram_clock_pins [list $inst $pins]
}

set transmit_pins [dict create]
foreach link {0 1 2} {
    set flops [cells_named "g_pair\[$link\].u_link_tx.tx_data_reg*"]
    if {[llength $flops] != 36} { error "link $link has [llength $flops] transmit flip-flops, not 36" }
    set gate [one_cell "g_pair\[$link\].u_link_tx.tx_clk_gate.gate_cell"]
    set pins [concat [lmap flop $flops {$flop findITerm CLK}] [list [$gate findITerm CLK]]]
    foreach pin $pins { $pin disconnect }
    dict set transmit_pins $link $pins
}

# The capture registers of each link hang on a short branch of their own too,
# to meet the rx_clkN insertion limit.
set capture_pins [dict create]
foreach link {0 1 2} {
    set flops {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^rx_(data|par)$link\\\[" [string map {\\ {}} [$bterm getName]]]} {
            lappend flops {*}[registers_behind [$bterm getNet]]
        }
    }
    set pins [lsort -unique $flops]
    if {[llength $pins] != 84} { error "link $link has [llength $pins] capture registers, not 84" }
    foreach pin $pins { $pin disconnect }
    dict set capture_pins $link $pins
}

# The test inputs of the clock muxes are hung on the core_clk tree after it is
# built, at the point that gives each domain core_clk's insertion in shift.
set test_mux_pins {}
foreach name [list u_hclk_tmux.mux_cell {*}[lmap link {0 1 2} {string cat "g_link_clk\[$link\].u_rx_tmux.mux_cell"}]] {
    set pin [[one_cell $name] findITerm A1]
    $pin disconnect
    lappend test_mux_pins [list [one_cell $name] $pin]
}

# ============================================================================
# Trees
# ============================================================================

# Liberty's fanout limit of 8 binds the clock nets too, so the leaf clusters
# take 8 sinks at most.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets -apply_ndr none {*}$cts_options

# The port drives the root net across half the die, so a strong buffer
# stands at the core_clk pin.
set clock_port [$block findBTerm core_clk]
set port_box   [$clock_port getBBox]
set port_x     [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y     [expr {min([$port_box yMin] / double($dbu), $core_y1 - $row_height)}]
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell $clock_pin_buffer -location [list $port_x $port_y] \
    -buffer_name core_clk_pin_buffer -net_name core_clk_pin_net
set pin_buffer [[lindex [[$clock_port getNet] getITerms] 0] getInst]
[[$pin_buffer findITerm X] getNet] setSigType CLOCK

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals below are nominal. The slow corner gives the late arrival.
unset_timing_derate

proc arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc clock_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc new_buffer {master name x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc pin_place {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [$pin getAvgXY] ok px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# ============================================================================
# Fanout of the built trees
# ============================================================================

# Where the builder left a tree buffer with more than 8 loads, the loads are
# split by place among new buffers of at most 8 each.
proc split_loads {net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $::cts_cluster_size} return
    set sorted [lsort -real -index 1 [lmap pin $loads {list $pin {*}[pin_place [list $pin]]}]]
    set groups [expr {([llength $sorted] + $::cts_cluster_size - 1) / $::cts_cluster_size}]
    set made {}
    for {set group 0} {$group < $groups} {incr group} {
        set members [lmap entry [lrange $sorted [expr {$group * [llength $sorted] / $groups}] \
            [expr {($group + 1) * [llength $sorted] / $groups - 1}]] {lindex $entry 0}]
        foreach pin $members { $pin disconnect }
        set name   [regsub -all {\W+} [$net getName] _]_split$group
        set output [new_buffer $::split_buffer $name {*}[pin_place $members] $net]
        foreach pin $members { $pin connect $output }
    }
    split_loads $net
}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { split_loads [$output getNet] }
}
estimate_parasitics -placement

# ============================================================================
# core_clk skew
# ============================================================================

# Leaf nets whose registers are clocked well before the latest get one more
# buffer, round by round.
for {set round 0} {$round < $skew_rounds} {incr round} {
    set by_net [dict create]
    set latest 0.0
    foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set time [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $time)}]
        set net [[$inst findITerm CLK] getNet]
        dict lappend by_net [$net getName] $time
    }
    set delayed 0
    dict for {name times} $by_net {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$mean > $latest - $skew_trim} continue
        set net    [$block findNet $name]
        # A clock gate on the same net stays ahead of the new buffer, or its
        # whole branch would be delayed with the registers.
        set loads  [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal]
            && [[$iterm getInst] findITerm GCLK] eq "NULL" ? $iterm : [continue]}}]
        foreach pin $loads { $pin disconnect }
        set output [new_buffer $skew_buffer skew_${round}_$delayed {*}[pin_place $loads] $net]
        foreach pin $loads { $pin connect $output }
        incr delayed
    }
    puts [format "core_clk latest %.3f ns, %d leaf nets delayed" $latest $delayed]
    if {!$delayed} break
    estimate_parasitics -placement
}

# ============================================================================
# Taps of the core_clk tree
# ============================================================================

# Every net of the core_clk tree above the leaves, with its driver's arrival.
proc tree_taps {} {
    set taps {}
    set queue [list [[$::block findBTerm core_clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set loads  [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {$driver eq ""} {
            set time  0.0
            set box   [[$::block findBTerm core_clk] getBBox]
            set place [list [$box xMin] [$box yMin]]
        } else {
            set time  [arrival $driver]
            set place [pin_place [list $driver]]
        }
        # The root nets span the die, and a tap there would lengthen them.
        if {[llength $loads] < $::cts_cluster_size && $driver ne ""
            && [$driver getInst] ne $::pin_buffer} {
            lappend taps [list $net $time {*}$place]
            dict set ::tap_loads [$net getName] [llength $loads]
        }
        foreach load $loads {
            set master [[$load getInst] getMaster]
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                set output [[$load getInst] findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $taps
}

# A tap buffer stands at its tap, so that the tree's own net stays short,
# and drives the wire to its pins. Its arrival is predicted from the tap's,
# the buffer and the distance, plus what the last try at these pins missed.
proc choose_tap {target x y offset} {
    set best ""
    foreach tap $::taps {
        lassign $tap net time tx ty
        if {[dict get $::tap_loads [$net getName]] >= $::cts_cluster_size} continue
        set distance  [expr {(abs($tx - $x) + abs($ty - $y)) / double($::dbu)}]
        set predicted [expr {$time + $::tap_delay + $::tap_wire_delay * $distance + $offset}]
        set cost      [expr {abs($predicted - $target) + $::tap_distance_cost * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $predicted $tap] }
    }
    dict incr ::tap_loads [[lindex $best 2 0] getName]
    return [lrange $best 1 2]
}

proc hang {name pins target} {
    lassign [pin_place $pins] x y
    lassign [choose_tap $target $x $y 0.0] predicted tap
    lassign $tap net time tx ty
    set output [new_buffer $::tap_buffer $name $tx $ty $net]
    foreach pin $pins { $pin connect $output }
    lappend ::hung [list $name $pins $target 0.0 $predicted]
}

# Taps that missed their target are chosen again with the measured error.
proc settle {} {
    estimate_parasitics -placement
    for {set round 0} {$round < $::tap_rounds} {incr round} {
        set moved 0
        set next {}
        foreach entry $::hung {
            lassign $entry name pins target offset predicted
            set actual [arrival [lindex $pins 0]]
            if {abs($actual - $target) > $::balance_tolerance} {
                set offset [expr {$offset + $actual - $predicted}]
                set buffer [$::block findInst $name]
                set input  [$buffer findITerm A]
                dict incr ::tap_loads [[$input getNet] getName] -1
                lassign [pin_place $pins] x y
                lassign [choose_tap $target $x $y $offset] predicted tap
                lassign $tap net time tx ty
                $input disconnect
                $input connect $net
                $buffer setLocation [expr {int($tx)}] [expr {int($ty)}]
                incr moved
            }
            lappend next [list $name $pins $target $offset $predicted]
        }
        set ::hung $next
        if {!$moved} break
        estimate_parasitics -placement
    }
}

# ============================================================================
# Transmit branches
# ============================================================================

# A branch is one or more root buffers on the clock mux's output and leaf
# buffers of at most 8 pins, taken in order along the column at the pins.
proc branch {name source pins} {
    set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [pin_place [list $pin]] 1]}]]
    set leaves [expr {([llength $sorted] + $::cts_cluster_size - 1) / $::cts_cluster_size}]
    set roots  [expr {($leaves + $::cts_cluster_size - 1) / $::cts_cluster_size}]
    set trunks {}
    for {set root 0} {$root < $roots} {incr root} {
        set share [lrange $sorted [expr {$root * [llength $sorted] / $roots}] [expr {($root + 1) * [llength $sorted] / $roots - 1}]]
        lappend trunks [new_buffer $::branch_root_buffer ${name}_root$root {*}[pin_place [lmap entry $share {lindex $entry 0}]] $source]
    }
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
        set group [lmap entry [lrange $sorted [expr {$leaf * [llength $sorted] / $leaves}] \
            [expr {($leaf + 1) * [llength $sorted] / $leaves - 1}]] {lindex $entry 0}]
        set trunk [lindex $trunks [expr {$leaf * $roots / $leaves}]]
        set net [new_buffer $::branch_leaf_buffer ${name}_leaf$leaf {*}[pin_place $group] $trunk]
        foreach pin $group { $pin connect $net }
    }
}

# The 36 transmit flip-flops and the tx_clkN gate of a link share one branch
# right after the clock mux, and the 84 capture registers another.
foreach link {0 1 2} {
    set mux    [one_cell "g_link_clk\[$link\].u_rx_tmux.mux_cell"]
    set source [[$mux findITerm X] getNet]
    branch tx_branch$link $source [dict get $transmit_pins $link]
    branch rx_branch$link $source [dict get $capture_pins $link]

    # The gate's CLK to GCLK is faster than the flip-flops' clock-to-Q, so the
    # echoed clock passes one delay cell between the gate and its output buffer.
    set gate  [one_cell "g_pair\[$link\].u_link_tx.tx_clk_gate.gate_cell"]
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set echo  [odb::dbInst_create $block [[ord::get_db] findMaster $echo_cell] tx_echo$link]
    set net   [odb::dbNet_create $block tx_echo${link}_net]
    foreach load $loads { $load disconnect; $load connect $net }
    [$echo findITerm A] connect $gated
    [$echo findITerm X] connect $net
    $echo setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $echo setPlacementStatus PLACED
}

estimate_parasitics -placement

# ============================================================================
# hclk delayed to core_clk's insertion
# ============================================================================

# hclk's own tree is short, and paths to core_clk are timed as synchronous,
# so buffers go between the hclk pin and its clock mux until the means agree.
# In shift the mux's test input bypasses them.
set core_mean [clock_mean core_clk]
set mux       [one_cell u_hclk_tmux.mux_cell]
set functional [$mux findITerm A0]
set delays    0
set step      0.0
set host_mean [clock_mean hclk]
while {$host_mean < $core_mean - $balance_tolerance && $delays < 40} {
    # After the first buffer the count is taken from its measured delay.
    set count [expr {$step > 0 ? max(1, int(0.7 * ($core_mean - $host_mean) / $step)) : 1}]
    set before $host_mean
    for {set index 0} {$index < $count} {incr index} {
        set feed  [$functional getNet]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] hclk_delay$delays]
        set net   [odb::dbNet_create $block hclk_delay${delays}_net]
        $net setSigType CLOCK
        $functional disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm X] connect $net
        $functional connect $net
        $delay setLocation {*}[$mux getLocation]
        $delay setPlacementStatus PLACED
        incr delays
    }
    estimate_parasitics -placement
    set host_mean [clock_mean hclk]
    set step [expr {max(0.02, ($host_mean - $before) / $count)}]
}
puts [format "hclk mean %.3f ns against core_clk %.3f ns after %d delay buffers" $host_mean $core_mean $delays]

# ============================================================================
# Early SRAM clocks and the test clock inputs, on taps of the core_clk tree
# ============================================================================

set tap_loads [dict create]
set taps [tree_taps]
set hung {}
foreach entry $sram_clock_pins {
    lassign $entry inst pins
    set readers {}
    foreach iterm [$inst getITerms] {
        if {[string match B_DOUT* [[$iterm getMTerm] getName]]} {
            lappend readers {*}[registers_behind [$iterm getNet]]
        }
    }
    set readers [lsort -unique $readers]
    set sum 0.0
    foreach reader $readers { set sum [expr {$sum + [arrival $reader]}] }
    hang sram_clock_[llength $hung] $pins [expr {$sum / [llength $readers] - $sram_early}]
}

# In shift a domain's clock reaches its mux's test input and then the
# domain's own tree, whose length is measured from the functional input.
foreach entry $test_mux_pins {
    lassign $entry mux pin
    set clock [expr {[regexp {(\d)} [$mux getName] -> link] ? "rx_clk$link" : "hclk"}]
    set tree  [expr {[clock_mean $clock] - [arrival [$mux findITerm A0]]}]
    hang test_clock_[llength $hung] [list $pin] [expr {$core_mean - $tree}]
}
settle
foreach entry $hung {
    lassign $entry name pins target
    puts [format "%-16s target %.3f ns, arrival %.3f ns" $name $target [arrival [lindex $pins 0]]]
}

# ============================================================================
# Timing repair against the built tree
# ============================================================================

# The SDC is read again so that the port budgets follow the tree's mean
# arrival.
set ::clock_tree_built 1
read_sdc $root/constraints/lsi_func.sdc
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

stage_done 4_cts
