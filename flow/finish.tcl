# ============================================================================
# finish.tcl : repeaters on long failing wires, final checks and the final
#              database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# The repeater session below takes its procedures from the repair stage's
# script, whose extraction session is this script's too.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    read_db $::env(ECO_DB)
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(ECO_SPEF)
    exit
}

proc eco_procs {names} {
    set text [exec cat [file join [file dirname [info script]] eco.tcl]]
    foreach name $names {
        set start [string first "\nproc $name " $text]
        if {$start < 0} { error "eco.tcl has no procedure $name" }
        # The procedure ends at the first closing brace in column 1 after
        # which its text is a complete command.
        set end $start
        while 1 {
            set end [string first "\n\}" $text [expr {$end + 1}]]
            if {$end < 0} { error "procedure $name of eco.tcl does not end" }
            if {[info complete [string range $text $start [expr {$end + 1}]]]} break
        }
        uplevel #0 [string range $text $start [expr {$end + 1}]]
    }
}

# ============================================================================
# Repeaters on long wires of failing paths
# ============================================================================

# After the fix stage, the paths that still fail are inputs that cross the
# die (R23's repair stage: tgt2_hready to main core 0's hrdata_q), where one
# routed wire of about 1 mm took 0.47 ns between a buffer and its load, on a
# net that no limit flags and that repair judges by its placement estimate.
# Each net of a failing path whose routed wire delay exceeds wire_limit over
# at least wire_length um between driver and load gets a buffer half way
# between them, which takes the loads nearer that load. Setup and hold are
# repaired after it, the changed nets routed again, and the result read on
# extracted wires. The procedures come from eco.tcl, an input of the repair,
# recover and fix stages, whose database this stage reads.
set wire_limit  0.15
set wire_length 600.0

proc wire_repeaters {} {
    set dbu [$::block getDefUnits]
    set nets [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {$previous ne ""} {
                set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
                set driver [get_property $previous pin]
                if {[get_property $driver direction] eq "output" && [get_property $pin direction] eq "input"
                    && $delay > $::wire_limit} {
                    set net [get_full_name [get_nets -of_objects $pin]]
                    if {![dict exists $nets $net] || [lindex [dict get $nets $net] 0] < $delay} {
                        dict set nets $net [list $delay [get_full_name $driver] [get_full_name $pin]]
                    }
                }
            }
            set previous $point
        }
    }
    set count 0
    dict for {net entry} $nets {
        lassign $entry delay driver_name load_name
        set driver [sta::sta_to_db_pin [get_pins $driver_name]]
        set load   [sta::sta_to_db_pin [get_pins $load_name]]
        set db_net [$driver getNet]
        if {[$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} continue
        lassign [lrange [$driver getAvgXY] 1 2] dx dy
        lassign [lrange [$load getAvgXY] 1 2] lx ly
        set length [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
        if {$length < $::wire_length} {
            puts [format "wire %s: %.3f ns over %.0f um, left" $net $delay $length]
            continue
        }
        set far {}
        foreach iterm [$db_net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [lrange [$iterm getAvgXY] 1 2] x y
            if {abs($x - $lx) + abs($y - $ly) < abs($x - $dx) + abs($y - $dy)} {
                lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        set x [expr {($dx + $lx) / 2.0 / $dbu}]
        set y [expr {($dy + $ly) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $::eco_detour_buffer -load_pins $far -location [list $x $y] \
            -buffer_name wire_$count -net_name wire_${count}_net
        puts [format "wire %s: %.3f ns over %.0f um, repeater at (%.1f %.1f) for %d loads" \
            $net $delay $length $x $y [llength $far]]
        incr count
    }
    return $count
}

if {[info exists ::env(FINISH_STEP)] && $::env(FINISH_STEP) eq "wires"} {
    eco_procs {load_parasitics slack_line pins_of snapshot reroute_changes}
    # The fix stage's limit repair (fix_limits), for nets that its shift
    # session's hold repair moved over a limit after its last functional check
    # (R25: pair 0's third SRAM's A_DIN[26] at 0.625 ns against 0.595 ns).
    set kind final
    set step wires
    source [file join [file dirname [info script]] fix.tcl]
    set stage 5_6_wires
    define_corners {*}$repair_corners
    foreach corner $repair_corners {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    }
    read_db $build/5_5_fix.odb
    set_corner_rc $repair_corners
    set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top
    set_dont_use [concat $dont_use $wrapper_cells]
    set block [ord::get_db_block]
    load_parasitics $build/5_5_fix.odb $build/$stage.0.spef
    file delete $build/$stage.0.spef
    est::set_parasitics_src placement
    set ::clock_tree_built 1
    read_constraints $root/constraints/lsi_func.sdc
    # The transmit window is judged one corner at a time (eco.tcl).
    set_false_path -to [get_ports tx_data*]
    slack_line "fixed, extracted"

    remove_fillers
    snapshot
    global_route -start_incremental
    transmit_untouched 1
    set count [wire_repeaters]
    puts "$count repeaters"
    set limits [fix_limits 6]
    puts "$limits drivers over a slew or load limit get a buffer"
    if {$count || $limits} {
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $repair_passes \
            -skip_buffer_removal
        slack_line "repeaters, setup repair"
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
        slack_line "repeaters, hold repair"
    }
    transmit_untouched 0
    if {$count || $limits} {
        reroute_changes {}
    } else {
        global_route -end_incremental
    }
    filler_placement $fill_cells
    global_connect
    check_supply_pins
    check_placement -verbose
    write_db $build/$stage.odb
    load_parasitics $build/$stage.odb $build/$stage.1.spef
    file delete $build/$stage.1.spef
    slack_line "repeaters, routed"
    exit
}

set ::env(FINISH_STEP) wires
exec openroad -no_splash -exit [info script] >@ stdout 2>@ stderr
unset ::env(FINISH_STEP)

read_libraries slow
read_db $build/5_6_wires.odb
file delete $build/5_6_wires.odb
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
