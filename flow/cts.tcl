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
set_corner_rc $repair_corners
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

# Pins in the order of their names. An odb handle is a pointer, so a list
# sorted by handle changes from run to run, and with it the order in which
# pins join a net.
proc by_name {iterms} {
    set named [lmap iterm $iterms {list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm}]
    return [lmap entry [lsort -unique -index 0 $named] {lindex $entry 1}]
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
    set pins [by_name $flops]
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
# core_clk trunk
# ============================================================================

# The macros close Metal1 to Metal4 over most of each band, so a tree whose
# branches run north to south across them detours round the macro rows. The
# trunk instead runs down the DMA channel and along the channel of each band
# between its macro rows, and the tree builder grows short trees from taps on
# it. Clock gates get taps of their own, so that their branches can be
# balanced against the plain registers. A gate's branch is about 0.6 ns deeper
# than a register's, so gate taps are fed by express lines of their own from
# the pin buffer, which pass no other load.
set clock_port [$block findBTerm core_clk]
set port_net   [$clock_port getNet]
set core_sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach pin $core_sinks { $pin disconnect }

set port_box [$clock_port getBBox]
set spine_x  [expr {($core_x0 + ($dma_west + $dma_east) / 2.0) * $dbu}]
set port_y   [expr {min([$port_box yMin], ($core_y1 - $row_height) * $dbu)}]
set spine    [new_buffer $trunk_buffer core_clk_pin_buffer $spine_x $port_y $port_net]
set express_roots {}
set express_lines 0

# One rib a band, at the middle of the channel between its macro rows, and
# one for the south band.
set ribs {}
foreach pair {0 1 2} {
    set upper [one_cell "g_pair\[$pair\].u_pair_dline.g_macro\[0\].memory.macro"]
    set lower [one_cell "g_pair\[$pair\].u_pair_dline.g_macro\[2\].memory.macro"]
    lappend ribs [expr {([[$upper getBBox] yMin] + [[$lower getBBox] yMax]) / 2}]
}
set lowest [one_cell "g_pair\[2\].u_pair_dline.g_macro\[2\].memory.macro"]
lappend ribs [expr {(int($core_y0 * $dbu) + [[$lowest getBBox] yMin]) / 2}]

# Taps stand at tap_pitch along each rib. Every sink goes to the rib nearest
# in height and the tap nearest along it.
set tap_count [expr {int(ceil($core_width / $tap_pitch))}]
set tap_step  [expr {$core_width / $tap_count * $dbu}]
set groups    [dict create]
foreach pin $core_sinks {
    lassign [pin_place [list $pin]] x y
    set rib 0
    for {set index 1} {$index < [llength $ribs]} {incr index} {
        if {abs($y - [lindex $ribs $index]) < abs($y - [lindex $ribs $rib])} { set rib $index }
    }
    set tap [expr {min($tap_count - 1, max(0, int(($x - $core_x0 * $dbu) / $tap_step)))}]
    set kind [expr {[[$pin getInst] findITerm GCLK] ne "NULL" ? "gates" : "registers"}]
    dict lappend groups [list $rib $tap $kind] $pin
}

# An express line runs from the pin buffer down the spine and along the rib
# to one tap, with a buffer every trunk_step.
proc express_line {name x y} {
    # A root buffer at the pin takes up to 8 lines, and the port feeds the roots.
    if {$::express_lines % $::cts_cluster_size == 0} {
        lappend ::express_roots [new_buffer $::trunk_buffer clock_express_root[llength $::express_roots] \
            $::spine_x $::port_y $::port_net]
    }
    incr ::express_lines
    set feed  [lindex $::express_roots end]
    set count 0
    set point [list $::spine_x $::port_y]
    foreach corner [list [list $::spine_x $y] [list $x $y]] {
        lassign $point from_x from_y
        lassign $corner to_x to_y
        set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
        set steps  [expr {max(1, int(ceil($length / ($::trunk_step * $::dbu))))}]
        for {set step 1} {$step <= $steps} {incr step} {
            set at_x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
            set at_y [expr {$from_y + ($to_y - $from_y) * $step / double($steps)}]
            if {$length == 0} break
            set feed [new_buffer $::trunk_buffer ${name}_$count $at_x $at_y $feed]
            incr count
        }
        set point $corner
    }
    return $feed
}

# The spine has a buffer at each rib. A rib has a buffer at every
# trunk_step from the spine, and each tap takes the rib net whose buffer
# stands nearest to it.
set tap_nets {}
set previous $spine
set rib_index 0
foreach rib_y $ribs {
    set node [new_buffer $trunk_buffer clock_spine$rib_index $spine_x $rib_y $previous]
    set previous $node
    set rib_nets [list [list $spine_x $node]]
    foreach direction {-1 1} {
        set feed $node
        for {set step 1} {1} {incr step} {
            set x [expr {$spine_x + $direction * $step * $trunk_step * $dbu}]
            if {$x < ($core_x0 + $tap_pitch / 2.0) * $dbu || $x > ($core_x1 - $tap_pitch / 2.0) * $dbu} break
            set side [expr {$direction < 0 ? "west" : "east"}]
            set feed [new_buffer $trunk_buffer clock_rib${rib_index}_${side}$step $x $rib_y $feed]
            lappend rib_nets [list $x $feed]
        }
    }
    for {set tap 0} {$tap < $tap_count} {incr tap} {
        set x [expr {$core_x0 * $dbu + ($tap + 0.5) * $tap_step}]
        set feed [lindex [lsort -real -index 0 [lmap entry $rib_nets {list [expr {abs([lindex $entry 0] - $x)}] [lindex $entry 1]}]] 0 1]
        foreach kind {registers gates} {
            if {![dict exists $groups [list $rib_index $tap $kind]]} continue
            set pins [dict get $groups [list $rib_index $tap $kind]]
            if {$kind eq "gates"} { set feed [express_line clock_express${rib_index}_$tap $x $rib_y] }
            set net  [new_buffer $tap_root_buffer clock_tap${rib_index}_${tap}_$kind $x $rib_y $feed]
            foreach pin $pins { $pin connect $net }
            lappend tap_nets $net
        }
    }
    incr rib_index
}
puts "core_clk trunk: [llength $ribs] ribs, [llength $tap_nets] taps"

# ============================================================================
# Trees
# ============================================================================

# The builder grows a tree below every tap, below the clock muxes of hclk and
# the links, and below every clock gate except the tx_clkN gates, whose
# branches are built by hand below.
set tree_nets [lmap net $tap_nets {$net getName}]
foreach name [list u_hclk_tmux.mux_cell {*}[lmap link {0 1 2} {string cat "g_link_clk\[$link\].u_rx_tmux.mux_cell"}]] {
    lappend tree_nets [[[[one_cell $name] findITerm X] getNet] getName]
}
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[string match *tx_clk_gate* [$inst getName]]} continue
    lappend tree_nets [[$output getNet] getName]
}

# Liberty's fanout limit of 8 binds the clock nets too, so the leaf clusters
# take 8 sinks at most.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_buffer $cts_leaf_buffer \
    -repair_clock_nets -apply_ndr none {*}$cts_options
set pin_buffer [$block findInst core_clk_pin_buffer]

# The register taps' trees run at the full clock rate and are the earliest,
# so a buffer there takes the lighter cell where its load is small enough that
# the lighter cell's delay barely depends on it. Heavier loads keep the
# stronger cell, because a delay that varies with the load widens the spread
# inside a tap, which the tap balance below cannot take out.
proc pin_capacitance {iterm} {
    set pin [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    return [expr {[get_property $pin capacitance] * 1000.0}]
}

set lighter [[ord::get_db] findMaster $cts_register_tree_buffer]
set lightened 0
set kept 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_*registers_net* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ni $cts_buffers} continue
    set net [[$inst findITerm X] getNet]
    set box [$net getTermBBox]
    set load [expr {([$box dx] + [$box dy]) / double($dbu) * $clock_wire_ff}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [expr {$load + [pin_capacitance $iterm]}]
    }
    if {$load > $cts_register_tree_load} {
        incr kept
        continue
    }
    $inst swapMaster $lighter
    incr lightened
}
puts "$lightened register tree buffers take $cts_register_tree_buffer, $kept above [format %.0f $cts_register_tree_load] fF keep theirs"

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
# Tap balance
# ============================================================================

# The taps differ by their place on the trunk and the depth of their trees.
# Each gets delay buffers ahead of its root buffer until the mean arrival of
# its registers reaches that of the latest tap.
#
# A gate tap's express line runs from the pin buffer on Metal4 and Metal5
# once routed, where the placement estimate takes the platform's clock wire
# values. At the slow corner R22's gated registers arrived a median 0.08 ns
# (up to 0.22 ns) earlier routed than estimated here, and the plain ones a
# median 0.11 ns later, which took the routed skew of the flip-flops to
# 0.658 ns against 0.344 ns estimated. A gate tap's mean is therefore taken
# gate_tap_route_gain earlier than estimated, so that the balance sets it that
# much later. Each register's routed shift in R22, replayed on the tree of
# trial R23a, gave a routed spread of 0.49 ns with 0.1 ns and 0.55 ns with
# 0.2 ns.
set gate_tap_route_gain 0.1
proc registers_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set gated [$inst findITerm GCLK]
            if {$gated ne "NULL"} {
                if {[$gated getNet] ne "NULL"} { lappend queue [$gated getNet] }
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                lappend found $iterm
            } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

proc tap_mean {tap} {
    set pins [registers_below [[$tap findITerm X] getNet]]
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [arrival $pin]}] }
    set mean [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
    if {[string match *_gates [$tap getName]]} { set mean [expr {$mean - $::gate_tap_route_gain}] }
    return $mean
}

set tap_buffers [lmap net $tap_nets {[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst}]
set tap_step_delay 0.1
set padded 0
set latest [tcl::mathfunc::max {*}[lmap tap $tap_buffers {tap_mean $tap}]]
for {set round 0} {$round < $tap_rounds} {incr round} {
    set means [lmap tap $tap_buffers {tap_mean $tap}]
    set moved 0
    foreach tap $tap_buffers mean $means {
        # A tap that a round took past the target gives back one delay.
        if {$mean > $latest + $balance_tolerance} {
            set input [$tap findITerm A]
            set delay [[lindex [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
            if {[string match tap_delay* [$delay getName]]} {
                set feed [[$delay findITerm A] getNet]
                set net  [$input getNet]
                $input disconnect
                [$delay findITerm A] disconnect
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $net
                $input connect $feed
                incr moved
            }
            continue
        }
        if {$mean > $latest - $balance_tolerance} continue
        set count [expr {max(1, int(0.8 * ($latest - $mean) / $tap_step_delay))}]
        set input [$tap findITerm A]
        for {set index 0} {$index < $count} {incr index} {
            set feed [$input getNet]
            $input disconnect
            set net [new_buffer $balance_buffer tap_delay$padded {*}[$tap getLocation] $feed]
            $input connect $net
            incr padded
        }
        incr moved
    }
    puts [format "taps: target %.3f ns, means %.3f to %.3f ns, %d taps changed" $latest \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $moved]
    if {!$moved} break
    estimate_parasitics -placement
    if {$round == 0} {
        set after [lmap tap $tap_buffers {tap_mean $tap}]
        set steps {}
        foreach before $means now $after tap $tap_buffers {
            if {$now > $before + 0.01} { lappend steps [expr {($now - $before) / max(1, int(0.8 * ($latest - $before) / $tap_step_delay))}] }
        }
        if {[llength $steps]} { set tap_step_delay [expr {max(0.03, [tcl::mathop::+ {*}$steps] / [llength $steps])}] }
    }
}
puts "$padded tap delay buffers"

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

# A main-core port's hrdata_q captures the longest input paths, from a
# target's hready across the die to the port's load select (R22: -0.253 ns on
# tgt2_hready to main core 0's hrdata_q), and their budget counts from
# core_clk's mean arrival. The 32 registers of each port are therefore hung
# read_data_lead after that mean, in groups of at most 8 by place, below with
# the other hung pins. Their own paths, to the port's output pins, kept about
# 2 ns in R22. They leave their leaves first, and a clock buffer left without
# load goes, and so on up the tree, before the taps are listed.
set read_data_lead 0.2
set read_groups {}
foreach pair {0 1 2} {
    set pins {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend pins [[one_cell "g_mc\[$pair\].u_mc_port.hrdata_q\[$bit\]"] findITerm CLK]
    }
    set old_nets [lsort -unique [lmap pin $pins {[$pin getNet] getName}]]
    set sorted [lsort -real -index 1 [lmap pin $pins {list $pin {*}[pin_place [list $pin]]}]]
    foreach pin $pins { $pin disconnect }
    for {set group 0} {$group < 4} {incr group} {
        lappend read_groups [list read_clock_${pair}_$group \
            [lmap entry [lrange $sorted [expr {$group * 8}] [expr {$group * 8 + 7}]] {lindex $entry 0}]]
    }
    set queue $old_nets
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set loads  [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] || [llength $driver] != 1
            || ![regexp {^sg13g2_buf_} [[[lindex $driver 0] getMaster] getName]]} continue
        set feed [[[lindex $driver 0] findITerm A] getNet]
        odb::dbInst_destroy [lindex $driver 0]
        odb::dbNet_destroy $net
        lappend queue [$feed getName]
        puts "clock buffer of $name taken out, left without load"
    }
}
estimate_parasitics -placement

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
    set readers [by_name $readers]
    set sum 0.0
    foreach reader $readers { set sum [expr {$sum + [arrival $reader]}] }
    hang sram_clock_[llength $hung] $pins [expr {$sum / [llength $readers] - $sram_early}]
}

# In shift a domain's clock reaches its mux's test input and then the
# domain's own tree, whose length is measured from the functional input. The
# shift budget of tx_data counts from core_clk's mean arrival, so a link's
# transmit branch, not its whole tree, is set tx_shift_lead after that mean.
# The link's deeper registers then capture later than core_clk's, which the
# repair stage's shift hold pass covers.
foreach entry $test_mux_pins {
    lassign $entry mux pin
    if {[regexp {(\d)} [$mux getName] -> link]} {
        set sum 0.0
        set pins [lrange [dict get $transmit_pins $link] 0 end-1]
        foreach flop $pins { set sum [expr {$sum + [arrival $flop]}] }
        set tree [expr {$sum / [llength $pins] - [arrival [$mux findITerm A0]]}]
        hang test_clock_[llength $hung] [list $pin] [expr {$core_mean + $tx_shift_lead - $tree}]
    } else {
        set tree [expr {[clock_mean hclk] - [arrival [$mux findITerm A0]]}]
        hang test_clock_[llength $hung] [list $pin] [expr {$core_mean - $tree}]
    }
}
foreach entry $read_groups {
    lassign $entry name members
    hang $name $members [expr {$core_mean + $read_data_lead}]
}
settle
foreach entry $hung {
    lassign $entry name pins target
    puts [format "%-16s target %.3f ns, arrival %.3f ns" $name $target [arrival [lindex $pins 0]]]
}

# ============================================================================
# Spare flip-flops held
# ============================================================================

# The tree builder and the hand-built steps above move clock pins, and they
# stop on a held flip-flop, so the spare flip-flops are held only now.
set spare_sinks 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $scan_flop_cell} continue
    set net     [[$inst findITerm CLK] getNet]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $drivers] != 1} { error "spare flip-flop [$inst getName] is on no clock tree" }
    set driver [lindex $drivers 0]
    set loads  [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    puts [format "%-24s clocked by %s (%s, %d loads)" [$inst getName] [$driver getName] \
        [[$driver getMaster] getName] $loads]
    $inst setDoNotTouch 1
    incr spare_sinks
}
puts "$spare_sinks spare flip-flops on the trees and held"

# ============================================================================
# Timing repair against the built tree
# ============================================================================

# The SDC is read again so that the port budgets follow the tree's mean
# arrival.
set ::clock_tree_built 1
read_sdc $root/constraints/lsi_func.sdc
estimate_parasitics -placement

# With both corners loaded, tx_clkN's latency mixes them, and the transmit
# window is set by hand above and judged one corner at a time, so its paths are
# left out of the repair, as in the repair stage. Left in, their misses of up
# to 0.7 ns, which no repair can mend, stopped hold repair with most other
# endpoints unrepaired.
set_false_path -to [get_ports tx_data*]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes

# Setup repair can leave runs of its buffers in series, each driving only the
# next: trial R23a's tree stage strung six buf_1 after main core 0's load
# select, 0.78 ns of pure delay ahead of its read-data gates. In each run all but the last
# buffer, which drives the run's loads, are taken out, and the repair runs
# again; a round that finds no run ends it.
proc repair_buffer {inst} {
    expr {[regexp {^(rebuffer|split)\d+$} [$inst getName]] && ![$inst isDoNotTouch]
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}
proc single_load {net} {
    if {[llength [$net getBTerms]]} { return "" }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}
}
proc series_runs {} {
    set runs {}
    foreach inst [$::block getInsts] {
        if {![repair_buffer $inst]} continue
        set feed [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$feed getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver ne "" && [repair_buffer $driver] && [single_load $feed] eq $inst} continue
        set run [list $inst]
        while 1 {
            set next [single_load [[[lindex $run end] findITerm X] getNet]]
            if {$next eq "" || ![repair_buffer $next]} break
            lappend run $next
        }
        if {[llength $run] > 1} { lappend runs $run }
    }
    return $runs
}
for {set round 0} {$round < 3} {incr round} {
    set names {}
    foreach run [series_runs] { lappend names {*}[lmap inst [lrange $run 0 end-1] {$inst getName}] }
    if {![llength $names]} break
    # remove_buffers with no name strips every buffer, so it is never called so.
    remove_buffers {*}$names
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} { error "repair buffer $name was not taken out" }
    }
    estimate_parasitics -placement
    puts "round $round: [llength $names] repair buffers in series taken out"
    report_worst_slack -max -digits 3
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
}

# Hold is repaired on an estimate nearer the routed wires (settings.tcl): clock
# wires on Metal4's values, and a wider uncertainty at the SRAM clock pins for
# the data inputs' hold time. Both are taken back after the repair.
set sram_clock_pins_sta {}
foreach entry $sram_clock_pins {
    lassign $entry inst pins
    foreach pin $pins {
        lappend sram_clock_pins_sta {*}[get_pins -quiet "[$inst getName]/[[$pin getMTerm] getName]"]
    }
}
if {[llength $sram_clock_pins_sta] != 2 * [llength $sram_clock_pins]} {
    error "[llength $sram_clock_pins_sta] SRAM clock pins found, not [expr {2 * [llength $sram_clock_pins]}]"
}
foreach corner $repair_corners {
    set_wire_rc -clock -layer $cts_hold_clock_layer -corner $corner
}
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins_sta
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
report_worst_slack -min -digits 3
unset_clock_uncertainty -hold $sram_clock_pins_sta
set_corner_rc $repair_corners
estimate_parasitics -placement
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
