# ============================================================================
# settings.tcl : modes, corners and stage settings of lsi
# ============================================================================

# ---- design and kit ----------------------------------------------------------
set design      lsi
set root        [file normalize [file join [file dirname [info script]] ..]]
set build       [expr {[info exists ::env(LSI_BUILD)] ? $::env(LSI_BUILD) : "$root/build/lsi"}]
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell   RM_IHPSG13_2P_256x32_c2_bm_bist
set tech_lef    $platform/lef/sg13g2_tech.lef
set cell_lef    $platform/lef/sg13g2_stdcell.lef
set sram_lef    $sram_dir/lef/$sram_cell.lef

# Runs repeat exactly only at a fixed thread count, so it is pinned here.
set threads     4

# ---- corners -----------------------------------------------------------------
# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
#               name  cells             SRAM
set corners {
                {slow  slow_1p08V_125C  slow_1p08V_125C}
                {typ   typ_1p20V_25C    typ_1p20V_25C}
                {fast  fast_1p32V_m40C  fast_1p32V_m55C}
}

proc corner_libs {corner} {
    foreach entry $::corners {
        lassign $entry name cells sram
        if {$name eq $corner} {
            return [list $::platform/lib/sg13g2_stdcell_$cells.lib \
                         $::sram_dir/lib/${::sram_cell}_$sram.lib]
        }
    }
    error "unknown corner $corner"
}

# ---- modes and scenarios -----------------------------------------------------
#               name   SDC                          period_ns
set modes {
                {func   constraints/lsi_func.sdc    7.5}
                {shift  constraints/lsi_shift.sdc   40.0}
}
set checks      {setup hold}

# Every scenario of modes x corners x checks is reported unless dropped here.
#               mode   corner  check  reason
set dropped {
                {*      typ     *      "typical is the power and drop corner; timing is judged at slow and fast"}
}

# ---- synthesis ---------------------------------------------------------------
set synth_corner    slow
set abc_period_ps   7500
# ABC's area script, which maps for delay, in place of its default script
set abc_script      "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set abc_driver      sg13g2_buf_4
set abc_load_ff     10
set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}

# Every flip-flop is mapped to one cell, which has a scan twin of the same pins.
set flop_cell       sg13g2_dfrbpq_1
set scan_flop_cell  sg13g2_sdfrbpq_1
set dont_use {
                sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
                sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
                sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
                sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
                sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8
                sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
}
# Kit cells that the wrappers instantiate by name
set wrapper_cells   {sg13g2_slgcp_1 sg13g2_mux2_2}

# ---- floorplan ---------------------------------------------------------------
# The outline is the largest at 1.25 to 1 inside the die-area limit of
# 3.92 mm2. The core of 2,190.72 by 1,750.14 um (4,564 sites, 463 rows) gives
# a die of 2,210.88 by 1,772.82 um (3.9195 mm2) and leaves 1,127,300 um2 for
# cells beside 866,400 um2 of macros at 52%. R07's core, 6 sites narrower,
# held its routed 1,124,993 um2 at 52.008%, over the limit by 306 um2.
set utilization     0.52
set aspect          1.25
set site_width      0.48
set row_height      3.78
set core_width      2190.72
set core_height     1750.14
# The rows start on a multiple of their height, as the floorplan snaps them.
set core_x0         10.08
set core_y0         11.34
set core_x1         [expr {$core_x0 + $core_width}]
set core_y1         [expr {$core_y0 + $core_height}]
set die_width       [expr {$core_x1 + $core_x0}]
set die_height      [expr {$core_y1 + $core_y0}]

set sram_width      702.83
set sram_height     136.97
set halo_back       20.0
set halo_pins       10.0
set halo_side       10.0

# Band N holds pair N, band 0 at the north. The south band holds the crossbar.
# The west strip takes a link's rx_clkN side (about 81,000 um2 placed), the
# east strip of band 0 the control port over main-core port 0 (57,000 and
# 17,000 um2), each near 65%. Offsets count from the core's west edge.
set south_band      300.0
set band_height     [expr {($core_height - $south_band) / 3.0}]
set west_strip      260.0
set dma_channel     240.0
set dma_west        [expr {$west_strip + $sram_width + 2 * $halo_side}]
set dma_east        [expr {$dma_west + $dma_channel}]
set east_strip      [expr {$core_width - $dma_east - $sram_width - 2 * $halo_side}]
set dma_end         280.0
set control_share   0.76
set transmit_size   80.0
set region_limit    0.65

# ---- pins --------------------------------------------------------------------
set pin_hor_layer   Metal3
set pin_ver_layers  {Metal2 Metal4}

# ---- power grid --------------------------------------------------------------
set rail_width      0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 12.0

# ---- placement and routing ---------------------------------------------------
set route_bottom    Metal2
set route_top       Metal5
set signal_layers   {Metal1 Metal2 Metal3 Metal4 Metal5}
set place_density   0.60
set scan_chains     8
set lockup_cell     sg13g2_dllrq_1
set sync_first_stage *stage1_reg
set place_wns_floor -0.375

# ---- spare cells --------------------------------------------------------------
# Gate-only groups stand on a grid of this pitch. A trial with a 400 um grid
# ended at 1,125,329 um2 of cells, and the recover stage took 7,419 um2 out
# of release 2.0's routed cells. A 250 um grid adds 36 groups (4,311 um2) and
# leaves about 5,100 um2 under 52% for the spread of the repairs from run to
# run, which was 4,200 um2 between those two runs. Spares and the revision
# field's tie cells are found by these names, and every stage's tie handling
# and repair leaves them alone.
set spare_pitch     250.0
set spare_names     {spare_* u_ctl_regs.u_rev_field.*}

# ---- clock trees --------------------------------------------------------------
# Repair sees both timing corners at once.
set repair_corners      {slow fast}
# The clock gates form the builder's macro tree. Its default clusters of 4
# gates span the die and called for 0.8 ns of delay buffers at the register
# tree's root; clusters of 8 within 300 um need a third of them.
set cts_options         {-macro_clustering_size 8 -macro_clustering_max_diameter 300}
set cts_cluster_size    8
set cts_cluster_diameter 150
set cts_buffer_distance 300
set cts_buffers         {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer     sg13g2_buf_8
set split_buffer        sg13g2_buf_8
set cts_leaf_buffer     sg13g2_buf_4
set cts_register_tree_buffer sg13g2_buf_4
# half-perimeter wire of a clock net at the slow corner, and the largest load
# of a register tree buffer that takes the lighter cell
set clock_wire_ff       0.16
set cts_register_tree_load 60.0

# core_clk trunk: spine down the DMA channel, a rib along each band's channel,
# buffers every trunk_step um along a rib and taps every tap_pitch um
set trunk_buffer        sg13g2_buf_16
set tap_root_buffer     sg13g2_buf_16
set trunk_step          500.0
set tap_pitch           270.0

# transmit and capture branches of each link, and the echo delay after the
# tx_clkN gate
set branch_root_buffer  sg13g2_buf_8
set branch_leaf_buffer  sg13g2_buf_4
set echo_cell           sg13g2_dlygate4sd1_1

# core_clk leaf nets this far before the latest register get one more buffer
set skew_trim           0.45
set skew_rounds         2
set skew_buffer         sg13g2_buf_4

# hclk balance, early SRAM clocks and the test clock taps
set balance_buffer      sg13g2_buf_4
set balance_tolerance   0.08
set tap_buffer          sg13g2_buf_8
set tap_delay           0.15
set tap_wire_delay      0.0004
set tap_distance_cost   0.0001
set tap_rounds          3
# The SRAM lead counts inside core_clk's 0.6 ns skew limit, so it is 0.3 ns
# against about 0.3 ns of register spread, and hold repair covers the rest of
# the SRAM input hold.
set sram_early          0.3
set tx_shift_lead       0.25

# repair after the tree
set setup_margin        0.05
# Hold is repaired after the tree on placement estimates, which R12's routed
# database showed to be hopeful: the express lines and trunk, estimated with
# the platform's clock wire values, arrived 0.1 to 0.2 ns later than routed
# at the fast corner (they run on Metal4 and Metal5), and an SRAM data input's
# library hold time grew with the faster routed edge, up to 0.27 ns worse.
# Hold repair after the tree therefore estimates clock wires on Metal4's
# values, repairs to a margin that covers the remaining median loss of about
# 0.05 ns, and holds the SRAM data inputs to a wider clock uncertainty.
set hold_margin         0.10
set cts_hold_clock_layer Metal4
# replaces core_clk's 0.05 ns at the SRAM clock pins during that repair only
set sram_hold_uncertainty 0.20
set repair_passes       100

# ---- routing ------------------------------------------------------------------
# Detailed routing takes 8 threads, every other stage the 4 above.
set route_threads       8
#                       layer   share of tracks withheld
set route_adjustments {
                        Metal2  0.65
                        Metal3  0.50
                        Metal4  0.15
                        Metal5  0.15
}
set antenna_cell        sg13g2_antennanp
set antenna_margin      30
set antenna_rounds      3
set route_iterations    64
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---- parasitics ---------------------------------------------------------------
# The kit's extraction rules hold one nominal corner. Sign-off takes their
# capacitance 12% up at the slow corner and 12% down at the fast one, and so
# does every extracted timing of the flow.
set rcx_rules           $platform/IHP_rcx_patterns.rules
#                       corner  capacitance scale
set corner_cap_scale {
                        slow    1.12
                        typ     1.00
                        fast    0.88
}

# ---- repair after routing --------------------------------------------------------
set eco_rounds          2
set eco_setup_margin    0.05
set eco_hold_margin     0.07
set eco_buffer_percent  5
# percent of the slew and load limits held back on the nets that repair sees
set eco_design_margin   10
set eco_detour_buffer   sg13g2_buf_8
# clock pins slower than this at the slow corner get a stronger leaf buffer,
# for the 150 ps limit at the typical corner
set eco_clock_slew      0.15

# ---- tie cells ----------------------------------------------------------------
# A tie cell serves up to 8 loads of one bin of this size, in place of one
# tie cell a load.
set tie_loads           8
set tie_bin             50.0

# ---- shared steps ------------------------------------------------------------
proc read_libraries {corner} {
    foreach lib [corner_libs $corner] { read_liberty $lib }
}

# Every warning while the SDC is read is taken as a constraint that matches
# nothing, and stops the run.
proc read_constraints {sdc} {
    tee -variable ::sdc_log [list read_sdc $sdc]
    set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $::sdc_log]
    if {[llength $misses]} {
        error "[llength $misses] warnings while reading $sdc"
    }
}

# The transmit window is judged one corner at a time and set by hand at the
# tree, so repair leaves the transmit flip-flops' output buffers, the echoed
# clock's and their nets alone.
proc transmit_untouched {flag} {
    foreach link {0 1 2} {
        foreach port [get_ports [list tx_data$link* tx_clk$link]] {
            set net [[sta::sta_to_db_port $port] getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set buffer [$iterm getInst]
                foreach object [list $net $buffer [[$buffer findITerm A] getNet]] { $object setDoNotTouch $flag }
            }
        }
    }
}

proc check_supply_pins {} {
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr loose
            }
        }
    }
    if {$loose} {
        error "$loose supply pins are on no net"
    }
}

# Nominal extraction is written once, and each corner reads a copy whose
# capacitance unit carries its scale. Without named corners the session's
# only corner is given.
proc read_extracted {spef corners {named 1}} {
    foreach corner $corners {
        set scale [dict get $::corner_cap_scale $corner]
        set copy  [file rootname $spef].$corner.spef
        exec sed -e "0,/^\\*C_UNIT/s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $copy
        if {$named} {
            read_spef -corner $corner $copy
        } else {
            read_spef $copy
        }
        file delete $copy
    }
}

# The platform's wire values are nominal. Sessions that time several corners
# take them once for each corner, with capacitance at the corner's scale, so
# that an estimate at the slow corner is as heavy as the extracted wires.
proc set_corner_rc {corners} {
    set ::rc_calls {}
    foreach command {set_layer_rc set_wire_rc} {
        rename ::$command ::platform_$command
        proc ::$command {args} "lappend ::rc_calls \[list ::platform_$command \$args\]"
    }
    source $::platform/setRC.tcl
    foreach command {set_layer_rc set_wire_rc} {
        rename ::$command {}
        rename ::platform_$command ::$command
    }
    foreach corner $corners {
        set scale [dict get $::corner_cap_scale $corner]
        foreach call $::rc_calls {
            lassign $call command arguments
            set index [lsearch -exact $arguments -capacitance]
            if {$index >= 0} {
                incr index
                lset arguments $index [expr {[lindex $arguments $index] * $scale}]
            }
            [string map {::platform_ ::} $command] {*}$arguments -corner $corner
        }
    }
}

# Spares, the revision field and any held cell
proc spare_cell {inst} {
    foreach pattern $::spare_names {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return [$inst isDoNotTouch]
}

# Loads of one tie master are binned by place, and each group of up to
# tie_loads loads keeps the tie cell of its first load. The other tie cells
# and their nets are removed. Returns the names of the nets whose wires no
# longer fit. Spares and held ties are passed over.
proc share_ties {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDefUnits]
    set bin    [expr {int($::tie_bin * $dbu)}]
    set stale  {}
    set before 0
    set after  0
    foreach {master pin} [concat $::tie_high $::tie_low] {
        set bins [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master || [spare_cell $inst]} continue
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} continue
            incr before
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] ok x y
                if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
                dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y $iterm $inst]
            }
        }
        foreach key [dict keys $bins] {
            set loads [lsort -integer -index 1 [lsort -integer -index 0 [dict get $bins $key]]]
            for {set first 0} {$first < [llength $loads]} {incr first $::tie_loads} {
                set group [lrange $loads $first [expr {$first + $::tie_loads - 1}]]
                set keeper [lindex $group 0 3]
                set shared [[$keeper findITerm $pin] getNet]
                incr after
                foreach load $group {
                    lassign $load x y iterm tie
                    if {$tie eq $keeper} continue
                    set old [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $shared
                    if {[llength [lmap other [$old getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]] == 0} {
                        odb::dbInst_destroy $tie
                        odb::dbNet_destroy $old
                    } else {
                        lappend stale [$old getName]
                    }
                }
                lappend stale [$shared getName]
            }
        }
    }
    puts "tie cells $before before sharing, $after after"
    return [lmap name [lsort -unique $stale] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
}

proc stage_done {stage} {
    write_db $::build/$stage.odb
    puts "stage $stage written after [expr {([clock milliseconds] - $::stage_start) / 1000}] s"
}
set stage_start [clock milliseconds]

# The input port whose clock reaches a clock pin in functional mode. A test
# clock mux is followed through its functional input A0.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_mux2_2"} {
            set net [[$driver findITerm A0] getNet]
        } elseif {[$driver findITerm CLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return ""
}
