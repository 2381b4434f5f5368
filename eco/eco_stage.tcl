# ============================================================================
# eco_stage.tcl : revision C on spare cells, metal only
# ============================================================================

source [file join $::env(ECO_SRC) flow settings.tcl]
set release $::env(RELEASE_BUILD)
set step    [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "edit"}]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# ============================================================================
# Wires as lists
# ============================================================================

# A net's wire as the decoder's operations, with layers, vias and pins by
# name, so that it can be compared and rebuilt in another database. The
# decoder's patch rectangles cannot be read from Tcl, so they are taken from
# the wire's data, where each is opcode 14 and three operands.
proc wire_ops {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set rects {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
            incr index 3
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0  { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
            1  { lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            2  { lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            3  { lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            4  { lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
            5  { lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
            6  { lappend ops [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
            7  { lappend ops [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
            8  { set rects [lassign $rects rect]; lappend ops [list rect {*}$rect] }
            9  { lappend ops [list iterm [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]] }
            10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
            11 { lappend ops [list rule [[$decoder getRule] getName]] }
            12 break
            default { lappend ops [list other $op] }
        }
    }
    return $ops
}

# Junction ids are positions in the wire's data, so they are mapped from the
# old wire's to the new one's as the points are added.
proc wire_build {net ops} {
    set block [$net getBlock]
    set tech  [[$block getDataBase] getTech]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids [dict create]
    foreach op $ops {
        set args [lassign $op kind]
        switch -- $kind {
            path      { lassign $args layer type; $encoder newPath [$tech findLayer $layer] $type }
            junction  { lassign $args id layer type; $encoder newPath [dict get $ids $id] $type }
            short     { lassign $args id layer type; $encoder newPathShort [dict get $ids $id] [$tech findLayer $layer] $type }
            vwire     { lassign $args id layer type; $encoder newPathVirtualWire [dict get $ids $id] [$tech findLayer $layer] $type }
            point     { lassign $args x y id; dict set ids $id [$encoder addPoint $x $y] }
            point_ext { lassign $args x y ext id; dict set ids $id [$encoder addPoint $x $y $ext] }
            via       { lassign $args name id; dict set ids $id [$encoder addVia [$block findVia $name]] }
            tech_via  { lassign $args name id; dict set ids $id [$encoder addTechVia [$tech findVia $name]] }
            rect      { $encoder addRect {*}$args }
            iterm     { lassign $args inst pin; $encoder addITerm [[$block findInst $inst] findITerm $pin] }
            bterm     { $encoder addBTerm [$block findBTerm [lindex $args 0]] }
            default   { error "wire of [$net getName]: cannot rebuild $op" }
        }
    }
    $encoder end
}

proc pins_of {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# ============================================================================
# Frozen check
# ============================================================================

# Every cell keeps its master, place and orientation, and every net outside
# the changed ones keeps its pins and wire exactly, except that a rerouted
# neighbour keeps its pins only. Returns the number of differences.
proc frozen_check {start_path block changed {rerouted {}}} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_path
    set start [[$start_db getChip] getBlock]
    set faults 0
    set cells 0
    foreach inst [$start getInsts] {
        incr cells
        set now [$block findInst [$inst getName]]
        if {$now eq "NULL"} {
            puts "FROZEN cell [$inst getName] removed"
            incr faults
            continue
        }
        set was [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        set is  [list [[$now getMaster] getName] {*}[$now getLocation] [$now getOrient]]
        if {$was ne $is} {
            puts "FROZEN cell [$inst getName] was $was, is $is"
            incr faults
        }
    }
    if {[llength [$block getInsts]] != $cells} {
        puts "FROZEN [expr {[llength [$block getInsts]] - $cells}] cells added"
        incr faults
    }
    set nets 0
    foreach net [$start getNets] {
        if {[$net isSpecial] || [$net getName] in $changed} continue
        set now [$block findNet [$net getName]]
        if {$now eq "NULL" || [pins_of $now] ne [pins_of $net]} {
            puts "FROZEN net [$net getName] lost or changed its pins"
            incr faults
            continue
        }
        if {[$net getName] ni $rerouted && [wire_ops $now] ne [wire_ops $net]} {
            puts "FROZEN net [$net getName] changed its wire"
            incr faults
        }
        incr nets
    }
    odb::dbDatabase_destroy $start_db
    puts "frozen check: $cells cells, $nets unchanged nets compared ([llength $rerouted] rerouted), [llength $changed] changed nets, $faults differences"
    return $faults
}

# Runs the check alone on two databases, to see it fail on a bad one.
if {$step eq "check"} {
    read_db $::env(ECO_DB)
    set changed  [split [string trim [exec cat $::env(ECO_CHANGED)]] "\n"]
    set rerouted [expr {[info exists ::env(ECO_REROUTED)] ? [split [string trim [exec cat $::env(ECO_REROUTED)]] "\n"] : {}}]
    if {[frozen_check $::env(ECO_START) [ord::get_db_block] $changed $rerouted]} { error "frozen check failed" }
    exit
}

# ============================================================================
# Scratch route of the changed nets
# ============================================================================

# The router moves neighbouring wires and clock trunks even when they are
# fixed, so in this session every other net is special, with its shapes as
# special wires. It reads the DEF, since the conversion crashes on the
# database.
proc hold_as_special {net} {
    set block [$net getBlock]
    set tech  [[$block getDataBase] getTech]
    set swire [odb::dbSWire_create $net ROUTED]
    set layer ""
    set width 0
    set last ""
    set points [dict create]
    foreach op [wire_ops $net] {
        set args [lassign $op kind]
        switch -- $kind {
            path - junction - short - vwire {
                set layer [$tech findLayer [lindex $args end-1]]
                set width [$layer getWidth]
                set last [expr {$kind eq "path" ? "" : [dict get $points [lindex $args 0]]}]
            }
            rule {
                set rule [[$block findNonDefaultRule [lindex $args 0]] getLayerRule $layer]
                if {$rule ne "NULL"} { set width [$rule getWidth] }
            }
            point - point_ext {
                lassign $args x y
                set ext [expr {$kind eq "point_ext" ? [lindex $args 2] : $width / 2}]
                if {$last ne ""} {
                    lassign $last x0 y0 ext0
                    set half [expr {$width / 2}]
                    if {$x0 == $x} {
                        set box [list [expr {$x - $half}] [expr {min($y0, $y) - ($y0 < $y ? $ext0 : $ext)}] \
                                      [expr {$x + $half}] [expr {max($y0, $y) + ($y0 < $y ? $ext : $ext0)}]]
                    } else {
                        set box [list [expr {min($x0, $x) - ($x0 < $x ? $ext0 : $ext)}] [expr {$y - $half}] \
                                      [expr {max($x0, $x) + ($x0 < $x ? $ext : $ext0)}] [expr {$y + $half}]]
                    }
                    odb::dbSBox_create $swire $layer {*}$box NONE
                }
                set last [list $x $y $ext]
                dict set points [lindex $args end] $last
            }
            via - tech_via {
                set via [expr {$kind eq "via" ? [$block findVia [lindex $args 0]] : [$tech findVia [lindex $args 0]]}]
                lassign $last x y
                odb::dbSBox_create $swire $via $x $y NONE
                set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
                set width [$layer getWidth]
                set last [list $x $y [expr {$width / 2}]]
                dict set points [lindex $args end] $last
            }
            rect {
                lassign $last x y
                lassign $args x1 y1 x2 y2
                odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
            }
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

set eco_route_iterations 16

if {$step eq "scratch"} {
    read_def $::env(ECO_DEF)
    set block [ord::get_db_block]
    set changed [split [string trim [exec cat $::env(ECO_CHANGED)]] "\n"]
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $changed} continue
        if {[$net getWire] ne "NULL"} {
            hold_as_special $net
        } else {
            $net setSpecial
        }
        incr held
    }
    puts "$held nets held as special wiring, [llength $changed] nets to route"

    set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top
    global_route -verbose
    # A violation beside a held wire stays, so a few passes tell.
    detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter $eco_route_iterations -disable_via_gen -verbose 1

    # No diode can be added in metal, so antennas are repaired by layer
    # changes alone.
    for {set pass 0} {$pass < $antenna_rounds} {incr pass} {
        tee -variable antenna_log [list check_antennas -report_file $::env(ECO_OUT).antenna.rpt]
        if {![regexp {Found (\d+) net violations} $antenna_log -> violations]} { error "check_antennas printed no count" }
        if {$violations == 0} break
        repair_antennas -jumper_only -iterations 5 -ratio_margin $antenna_margin
        detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter $eco_route_iterations -disable_via_gen -verbose 1
    }
    # The report of the last check stands, and the edit reads it.
    check_antennas -report_file $::env(ECO_OUT).antenna.rpt

    set handle [open $::env(ECO_OUT) w]
    foreach name $changed {
        set net [$block findNet $name]
        puts $handle [list $name [wire_ops $net]]
    }
    close $handle
    exit
}

# ============================================================================
# Timing of one mode at one corner
# ============================================================================

# Sign-off times one corner a session, and so does this step.
if {$step eq "time"} {
    set corner $::env(ECO_CORNER)
    set mode   $::env(ECO_MODE)
    read_libraries $corner
    read_db $build/6_final.odb
    read_extracted $build/6_final.spef [list $corner] 0
    set ::clock_tree_built 1
    read_constraints $::env(ECO_SRC)/constraints/lsi_$mode.sdc
    set report [open $build/reports/eco_timing.$mode.$corner.txt w]
    puts $report [format "%-6s %-5s worst setup %8.3f ns, worst hold %8.3f ns" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    foreach name [split [string trim [exec cat $build/eco_spares_used.txt]] "\n"] {
        set slacks {}
        foreach check {max min} {
            set path [lindex [find_timing_paths -through [get_cells $name] -path_delay $check] 0]
            lappend slacks [expr {$path eq "" ? "none" : [format %.3f [sta::time_sta_ui [$path slack]]]}]
        }
        puts $report [format "%-6s %-5s %-32s setup %8s ns, hold %8s ns" $mode $corner $name {*}$slacks]
    }
    close $report
    exit
}

# ============================================================================
# Release database
# ============================================================================

file mkdir $build/logs
read_libraries slow
read_db $release/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# revision field, new flip-flops, gates and moved pins from eco/eco_map.py,
# with each reference to a net, gate or flip-flop in one canonical form
source $build/eco_map.tcl
proc canonical {reference} { lassign $reference kind name; list $kind $name }
set eco_flops       [lmap entry $eco_flops {lreplace $entry 1 1 [canonical [lindex $entry 1]]}]
set eco_gates       [lmap entry $eco_gates {lreplace $entry 2 2 [lmap input [lindex $entry 2] {canonical $input}]}]
set eco_connections [lmap entry $eco_connections {lreplace $entry 2 2 [canonical [lindex $entry 2]]}]

set net_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins [$net getName] [pins_of $net]
}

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

proc tie_driven {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc loads_of {net} {
    if {$net eq "NULL"} { return 0 }
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# ============================================================================
# Free spares by query
# ============================================================================

# A spare is a dont-touch cell whose inputs all hang on tie cells and whose
# output is open. A spare flip-flop drives its scan chain, so it is free while
# its D hangs on a tie cell.
set functions {
    inv   {sg13g2_inv_*}
    nor2  {sg13g2_nor2_*}
    nand2 {sg13g2_nand2_*}
    flop  {sg13g2_sdfrbpq_*}
    delay {sg13g2_dlygate*}
}
# Spares whose pins the held wires blocked in an earlier attempt
set passed_over [expr {[info exists ::env(ECO_PASSED_OVER)] ? $::env(ECO_PASSED_OVER) : {}}]
set free [dict create]
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] || [$inst getName] in $passed_over} continue
    set master [[$inst getMaster] getName]
    foreach {function pattern} $functions {
        if {![string match $pattern $master]} continue
        if {$function eq "flop"} {
            set spare [tie_driven [[$inst findITerm D] getNet]]
        } else {
            set spare 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && ![tie_driven [$iterm getNet]]} { set spare 0 }
                if {[$iterm isOutputSignal] && [loads_of [$iterm getNet]]} { set spare 0 }
            }
        }
        if {$spare} { dict lappend free $function $inst }
    }
}
foreach {function pattern} $functions {
    puts [format "free spares %-6s %d" $function [expr {[dict exists $free $function] ? [llength [dict get $free $function]] : 0}]]
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# The nearest free spare of a function to the mean place of some cells
proc take_spare {function near label} {
    if {![llength $near]} { error "$label connects to no placed cell" }
    set xs [lmap inst $near {lindex [place_of $inst] 0}]
    set ys [lmap inst $near {lindex [place_of $inst] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    foreach inst [dict get $::free $function] {
        lassign [place_of $inst] sx sy
        set cost [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst] }
    }
    if {$best eq ""} { error "no free spare $function left" }
    lassign $best cost inst
    dict set ::free $function [lsearch -all -inline -not -exact [dict get $::free $function] $inst]
    puts $::changes [format "%-6s %-36s on %-28s %7.1f um from its cells" $function $label [$inst getName] \
        [expr {double($cost) / $::dbu}]]
    return $inst
}

# A spare's pin leaves its tie for another net. dont-touch is lifted for the
# edit only, because odb refuses to reconnect a dont-touch cell (ODB-0370).
proc rewire {iterm net} {
    set objects [list [$iterm getInst] $net]
    if {[$iterm getNet] ne "NULL"} { lappend objects [$iterm getNet] }
    set kept [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects { $object setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    foreach object $objects flag $kept { $object setDoNotTouch $flag }
}

# ============================================================================
# Mapping
# ============================================================================

# A new flip-flop goes on the free spare flip-flop nearest its twin, the
# release register whose clock and reset it shares, and each gate on the
# nearest spare to the cells that it connects.
file mkdir $build/reports
set changes [open $build/reports/eco_changes.txt w]
set spare_of [dict create]
foreach entry $eco_flops {
    lassign $entry name d_ref twin_name
    set twin [inst_named $twin_name]
    set inst [take_spare flop [list $twin] $name]
    dict set spare_of [list flop $name] $inst
    dict set twin_of $name $twin
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc cells_near {reference} {
    lassign $reference kind name
    if {$kind eq "net"} {
        set driver [driver_of [net_named $name]]
        return [expr {$driver eq "" ? {} : [list $driver]}]
    }
    if {[dict exists $::spare_of $reference]} { return [list [dict get $::spare_of $reference]] }
    return {}
}

# Gates are taken from the register end of each cone, so that a cone stays
# in the spare group beside the register that it feeds.
foreach entry [lreverse $eco_gates] {
    lassign $entry name function inputs
    set near {}
    foreach connection $eco_connections {
        lassign $connection cell pin reference
        if {$reference eq [list gate $name]} { lappend near [inst_named $cell] }
    }
    foreach flop $eco_flops {
        if {[lindex $flop 1] eq [list gate $name]} { lappend near [dict get $spare_of [list flop [lindex $flop 0]]] }
    }
    foreach gate $eco_gates {
        if {[list gate $name] in [lindex $gate 2] && [dict exists $spare_of [list gate [lindex $gate 0]]]} {
            lappend near [dict get $spare_of [list gate [lindex $gate 0]]]
        }
    }
    if {![llength $near]} {
        foreach reference $inputs { lappend near {*}[cells_near $reference] }
    }
    dict set spare_of [list gate $name] [take_spare $function $near "gate $name"]
}

# ============================================================================
# Rewiring
# ============================================================================

proc output_net {reference} {
    set inst  [dict get $::spare_of $reference]
    set pin   [expr {[lindex $reference 0] eq "flop" ? "Q" : "Y"}]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block eco2_[$inst getName]]
        rewire $iterm $net
    }
    return [$iterm getNet]
}

proc net_of {reference} {
    if {[lindex $reference 0] eq "net"} { return [net_named [lindex $reference 1]] }
    return [output_net $reference]
}

# A bit's unused tie drives an open net of its own (g_bit[N].high or .low),
# as in the release, so the tie that the edit frees gets one too: with its
# output on no net, sign-off read the two freed ties as removed cells (R22e
# and R22f). The other tie's open net is left without pins, as before.
foreach entry $eco_field {
    lassign $entry bit net_name old old_pin new new_pin
    set net [net_named $net_name]
    set old_tie [inst_named $old]
    set new_iterm [[inst_named $new] findITerm $new_pin]
    set open_kept [expr {[$new_iterm getNet] ne "NULL" && [[$new_iterm getNet] isDoNotTouch]}]
    set kept [$net isDoNotTouch]
    foreach object [list $old_tie $net] { $object setDoNotTouch 0 }
    [$old_tie findITerm $old_pin] disconnect
    $net setDoNotTouch $kept
    rewire $new_iterm $net
    if {![regexp {^(.*)_cell$} $old -> open_name] || [$block findNet $open_name] ne "NULL"} {
        error "revision bit $bit: no free open net name for $old"
    }
    set open_net [odb::dbNet_create $block $open_name]
    [$old_tie findITerm $old_pin] connect $open_net
    $open_net setDoNotTouch $open_kept
    $old_tie setDoNotTouch 1
    puts $changes "field  bit $bit from $old to $new, $old on $open_name"
}

set attached {}
foreach entry $eco_gates {
    lassign $entry name function inputs
    set inst [dict get $spare_of [list gate $name]]
    set pins [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins] \
            reference $inputs {
        rewire $iterm [net_of $reference]
        if {[lindex $reference 0] eq "net"} { lappend attached $iterm }
    }
    output_net [list gate $name]
}

# The spare flip-flop's clock, scan data and scan enable stay, as it is
# already a sink of its tree and a link of its chain.
foreach entry $eco_flops {
    lassign $entry name d_ref twin_name
    set inst [dict get $spare_of [list flop $name]]
    rewire [$inst findITerm D] [net_of $d_ref]
    if {[lindex $d_ref 0] eq "net"} { lappend attached [$inst findITerm D] }
    rewire [$inst findITerm RESET_B] [[[dict get $twin_of $name] findITerm RESET_B] getNet]
    lappend attached [$inst findITerm RESET_B]
    output_net [list flop $name]
}

set handle [open $build/eco_spares_used.txt w]
puts $handle [join [lsort -unique [lmap inst [dict values $spare_of] {$inst getName}]] "\n"]
close $handle

foreach entry $eco_connections {
    lassign $entry cell pin reference
    set iterm [[inst_named $cell] findITerm $pin]
    set old [[$iterm getNet] getName]
    rewire $iterm [net_of $reference]
    puts $changes "pin    $cell/$pin from $old to [[$iterm getNet] getName]"
}

# ============================================================================
# Buffer copies of the nets that the edit reads
# ============================================================================

# A spare pin that reads a release net may read any buffer copy of it as
# well, the same signal a little later. A copy is taken in three cases: a
# repair buffer whose only load the edit took away (a register's old next
# state) would drive nothing; a copy's driver stands nearer the pin than the
# net's own; and a net at the library's fanout limit of 8, which sign-off
# checks, would pass it (a reset branch given a spare flip-flop). Copies that
# drive a port are left alone.
set max_fanout 8

proc copy_buffer {inst} {
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc copy_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![copy_buffer $driver]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

proc copy_tree {root} {
    set tree {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend tree $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![copy_buffer [$iterm getInst]]} continue
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    return $tree
}

proc distance {net iterm} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 1e12 }
    lassign [place_of $driver] x0 y0
    lassign [place_of [$iterm getInst]] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc move_load {iterm net reason} {
    set old [[$iterm getNet] getName]
    rewire $iterm $net
    puts $::changes [format "copy   %s/%s from %s to %s (%s)" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $old [$net getName] $reason]
}

# The edit's loads by tree, each tree named by its root net
set trees [dict create]
foreach iterm $attached {
    dict lappend trees [[copy_root [$iterm getNet]] getName] $iterm
}
set moved_copies 0
dict for {root loads} $trees {
    set tree [copy_tree [$block findNet $root]]
    # Buffers that the edit left driving nothing take the nearest load of the tree.
    set free $loads
    foreach net $tree {
        set driver [driver_of $net]
        if {[loads_of $net] || [llength [$net getBTerms]] || $driver eq "" || ![copy_buffer $driver]} continue
        if {![llength $free]} { error "buffer [$driver getName] is left driving nothing, and no load of the edit can take it" }
        set best ""
        foreach iterm $free {
            set cost [distance $net $iterm]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $iterm] }
        }
        set iterm [lindex $best 1]
        move_load $iterm $net "buffer left without load"
        set free [lsearch -all -inline -not -exact $free $iterm]
        incr moved_copies
    }
    # Every other load reads the copy whose driver is nearest to it, where
    # that is nearer than its own net's driver and below the fanout limit: a
    # flag register's next state can be driven from far off (R24b: pair 2's
    # flag_err cone 950 um from its register, through a buffer chain), and a
    # spare beside the register that read the cone's own net put a wire of
    # that length on one gate, which broke the antenna rule and setup.
    foreach iterm $free {
        set net  [$iterm getNet]
        set best [list [distance $net $iterm] $net]
        foreach copy $tree {
            if {$copy eq $net || [llength [$copy getBTerms]] || [loads_of $copy] >= $max_fanout} continue
            set cost [distance $copy $iterm]
            if {$cost < [lindex $best 0]} { set best [list $cost $copy] }
        }
        if {[lindex $best 1] ne $net} {
            move_load $iterm [lindex $best 1] [format "driver %.0f um nearer" \
                [expr {double([distance $net $iterm] - [lindex $best 0]) / $::dbu}]]
            incr moved_copies
        }
    }
    # Loads over the fanout limit go to the nearest copy below it.
    foreach iterm $free {
        set net [$iterm getNet]
        if {[loads_of $net] <= $max_fanout} continue
        set best ""
        foreach copy $tree {
            if {$copy eq $net || [llength [$copy getBTerms]] || [loads_of $copy] >= $max_fanout} continue
            set cost [distance $copy $iterm]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $copy] }
        }
        if {$best eq ""} { error "[$net getName] would drive [loads_of $net] loads, and no copy of it is below $max_fanout" }
        move_load $iterm [lindex $best 1] "fanout [loads_of $net]"
        incr moved_copies
    }
}
foreach iterm $attached {
    if {[loads_of [$iterm getNet]] > $max_fanout} { error "[[$iterm getNet] getName] drives more than $max_fanout loads" }
}
puts "$moved_copies loads moved to buffer copies"

# ============================================================================
# Pin access and the level's spare list
# ============================================================================

# The release keeps each open spare output free on Metal2 under an
# obstruction of its own, which comes off once the pin is wired.
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set opened 0
foreach inst [concat [dict values $spare_of] [lmap entry $eco_field {inst_named [lindex $entry 4]}]] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne $metal2} continue
            if {[$box xMin] == [$pin xMin] && [$box yMin] == [$pin yMin] && [$box xMax] == [$pin xMax]
                && [$box yMax] == [$pin yMax]} {
                odb::dbObstruction_destroy $obstruction
                incr opened
            }
        }
    }
}
puts "$opened spare output obstructions taken off"

# Used spares and the revision field are listed as they are now wired, and
# every other line of the release's list stands as it is.
proc listed_pin {inst iterm} {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { return $pin=open }
    switch -- $pin {
        CLK     { return $pin=clock:[clock_source $iterm] }
        SCE     { return $pin=scan_en }
        SCD - Q { if {[[$inst getMaster] getName] eq $::scan_flop_cell} { return $pin=chain } }
    }
    return $pin=[$net getName]
}
set used [lmap inst [dict values $spare_of] {$inst getName}]
set lines {}
foreach line [split [string trim [exec cat $release/spares.list]] "\n"] {
    set name [lindex [split $line " "] 1]
    if {[lindex [split $line " "] 0] ne "revision" && $name ni $used} {
        lappend lines $line
        continue
    }
    set inst [inst_named $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lappend pins [listed_pin $inst $iterm]
    }
    lappend lines [join [concat [lrange [split $line " "] 0 5] $pins] " "]
}
set handle [open $build/spares.list w]
puts $handle [join $lines "\n"]
close $handle

# ============================================================================
# Changed nets
# ============================================================================

set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [pins_of $net]} {
        lappend changed $name
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "[llength $changed] nets changed"
foreach name $changed { puts $changes "net    $name" }

# Held neighbours of an earlier attempt's violations are routed again with
# the changed nets, since a held wire cannot give way. A neighbour whose new
# wire broke an antenna rule keeps its release wire from then on.
set kept [expr {[info exists ::env(ECO_KEPT)] ? $::env(ECO_KEPT) : {}}]
set rerouted {}
foreach name [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : {}}] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || $name in $changed || $name in $rerouted || $name in $kept} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
    puts $changes "reroute $name"
}
puts "[llength $rerouted] neighbour nets routed again"
close $changes
puts [exec cat $build/reports/eco_changes.txt]
set handle [open $build/eco_changed.txt w]
puts $handle [join $changed "\n"]
close $handle
set handle [open $build/eco_rerouted.txt w]
puts $handle [join $rerouted "\n"]
close $handle
set handle [open $build/eco_routed.txt w]
puts $handle [join [concat $changed $rerouted] "\n"]
close $handle

# ============================================================================
# Scratch route and splice
# ============================================================================

write_def $build/6_0_edit.def
set ::env(ECO_STEP)    scratch
set ::env(ECO_DEF)     $build/6_0_edit.def
set ::env(ECO_CHANGED) $build/eco_routed.txt
set ::env(ECO_OUT)     $build/6_0_route.tcl
exec openroad -no_splash -exit [info script] > $build/logs/6_0_route.log 2>@1

set handle [open $build/6_0_route.tcl]
set routes [read $handle]
close $handle
foreach entry [split [string trim $routes] "\n"] {
    lassign $entry name ops
    set net [net_named $name]
    if {[llength $ops] == 0} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "changed net $name was not routed" }
        continue
    }
    wire_build $net $ops
}
puts "wires of [llength [split [string trim $routes] "\n"]] nets spliced"

set report [exec cat $build/6_0_route.tcl.drc.rpt]
set drc [regexp -all {violation type} $report]
puts "route DRC of the changed nets: $drc"

# Pins that an antenna rule still fails after the layer changes
set antenna_pins {}
set pin ""
foreach line [split [exec cat $build/6_0_route.tcl.antenna.rpt] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $antenna_pins} { lappend antenna_pins $pin }
}
puts "antenna violations on the changed nets: [llength $antenna_pins] pins"

# The edit is made again from the release database, seven times at most,
# with a held net in a violation routed again, or else the used spare beside
# it passed over, because the held wires leave the router no other way to
# its pins.
if {$drc || [llength $antenna_pins]} {
    set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
    set blocked {}
    set neighbours {}
    # An antenna violation passes over the used spare whose pin it is, or
    # else the used spares on the pin's net, since their places set the wire.
    # On a held neighbour that was routed again, the neighbour keeps its
    # release wire in the next attempt: the spares beside the violation that
    # made it give way are passed over already.
    set used [lmap inst [dict values $spare_of] {$inst getName}]
    set keep {}
    foreach entry $antenna_pins {
        set name [string range $entry 0 [expr {[string last / $entry] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "antenna report names no cell $name" }
        if {$name in $used} {
            if {$name ni $blocked} { lappend blocked $name }
            continue
        }
        set iterm [$inst findITerm [string range $entry [expr {[string last / $entry] + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "antenna report names no pin $entry" }
        set net_name [[$iterm getNet] getName]
        if {$net_name in $rerouted} {
            if {$net_name ni $keep} { lappend keep $net_name }
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            set owner [[$other getInst] getName]
            if {$owner in $used && $owner ni $blocked} { lappend blocked $owner }
        }
    }
    foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
            {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
        set nets [lmap {all name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
        # A held net in the violation is routed again, and the spares stay
        # where they are; a violation among nets that are all routed already
        # passes over the nearest used spare below.
        set held 0
        foreach name $nets {
            if {$name ni $changed && $name ni $rerouted && $name ni $kept} {
                set held 1
                if {$name ni $neighbours} { lappend neighbours $name }
            }
        }
        set x [expr {($x0 + $x1) / 2.0 * $dbu}]
        set y [expr {($y0 + $y1) / 2.0 * $dbu}]
        set best ""
        # A used spare's inputs leave its group's tie net, whose wire is then
        # routed again whichever of them stays in use, so a violation on a tie
        # net passes over every used spare of that group.
        set groups [lmap {all group} [regexp -all -inline {spare_(\S+)_tie_(?:high|low)\d+_net} [join $nets " "]] {set group}]
        foreach inst [dict values $spare_of] {
            foreach group $groups {
                if {[string match spare_${group}_* [$inst getName]] && [$inst getName] ni $blocked} {
                    lappend blocked [$inst getName]
                }
            }
        }
        foreach inst [dict values $spare_of] {
            set near 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $nets} { set near 1 }
            }
            if {!$near} continue
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
            if {$distance < 30 * $dbu && ($best eq "" || $distance < [lindex $best 0])} { set best [list $distance [$inst getName]] }
        }
        if {!$held && $best ne "" && [lindex $best 1] ni $blocked} { lappend blocked [lindex $best 1] }
    }
    if {(![llength $blocked] && ![llength $neighbours] && ![llength $keep]) || $attempt >= 8} {
        error "$drc routing violations and [llength $antenna_pins] antenna violations on the changed nets"
    }
    puts "attempt $attempt: [llength $blocked] spares beside the violations are passed over: $blocked"
    puts "attempt $attempt: [llength $neighbours] held nets beside the violations are routed again: $neighbours"
    puts "attempt $attempt: [llength $keep] rerouted nets with an antenna violation keep their release wire: $keep"
    set ::env(ECO_PASSED_OVER) [concat $passed_over $blocked]
    set ::env(ECO_KEPT)        [concat $kept $keep]
    set ::env(ECO_REROUTE)     [concat [lmap name $rerouted {expr {$name in $keep ? [continue] : $name}}] $neighbours]
    set ::env(ECO_ATTEMPT)     [expr {$attempt + 1}]
    set ::env(ECO_STEP)        edit
    exec openroad -no_splash -exit [info script] >@ stdout 2>@ stderr
    exit
}

# ============================================================================
# Frozen check and final views
# ============================================================================

if {[frozen_check $release/6_final.odb $block $changed $rerouted]} {
    error "the ECO changed cells or nets beyond its own"
}

write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
file copy -force $::env(ECO_SRC)/constraints/lsi_func.sdc $build/6_final.sdc

# The kit's extraction rules hold one nominal corner.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef

# ============================================================================
# Timing at slow and fast
# ============================================================================

foreach mode {func shift} {
    foreach corner {slow fast} {
        set ::env(ECO_STEP)   time
        set ::env(ECO_MODE)   $mode
        set ::env(ECO_CORNER) $corner
        exec openroad -no_splash -exit [info script] > $build/logs/6_time.$mode.$corner.log 2>@1
        puts [exec cat $build/reports/eco_timing.$mode.$corner.txt]
    }
}
