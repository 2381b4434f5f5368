# ============================================================================
# pins.tcl : port placement by interface and band
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries slow
read_db $build/2_2_macros.odb
set block [ord::get_db_block]

proc span {from to} { format "%.2f-%.2f" $from $to }

# ---- openings on the north edge ----------------------------------------------
# The macros' backs line the north edge, so north pins stand only at the west
# strip, the DMA channel and the east strip.
set north_west [span $core_x0 [expr {$core_x0 + $west_strip}]]
set north_dma  [span [expr {$core_x0 + $dma_west}] [expr {$core_x0 + $dma_east}]]
set north_east [span [expr {$core_x1 - $east_strip}] $core_x1]
set south_dma  $north_dma
set south_xbar [span [expr {$core_x0 + $dma_east}] $core_x1]

# ---- checker links and main cores, level with their band -----------------------
# The response pins stand together with tx_clkN in their middle, in the
# middle of the band, so that the transmit flip-flops and the clock echo sit
# in one small block at the pins. The request pins take the band above them.
foreach pair {0 1 2} {
    set band [span [expr {$core_y1 - ($pair + 1) * $band_height}] [expr {$core_y1 - $pair * $band_height}]]
    set middle [expr {$core_y1 - ($pair + 0.5) * $band_height}]
    set transmit {}
    for {set bit 0} {$bit < 36} {incr bit} {
        if {$bit == 18} { lappend transmit tx_clk$pair }
        lappend transmit "tx_data$pair\[$bit\]"
    }
    set_io_pin_constraint -region left:[span [expr {$middle - $transmit_size / 2}] [expr {$middle + $transmit_size / 2}]] \
        -group -order -pin_names [get_ports $transmit]
    set_io_pin_constraint -region left:[span [expr {$middle + $transmit_size / 2}] [expr {$core_y1 - $pair * $band_height}]] \
        -pin_names [get_ports [list rx_clk$pair rx_data$pair* rx_par$pair*]]
    set_io_pin_constraint -region right:$band -pin_names \
        [get_ports [list mc${pair}_* flag_div\[$pair\] flag_err\[$pair\]]]
}

# ---- shared targets and DMA buses ----------------------------------------------
set_io_pin_constraint -region bottom:$south_xbar -pin_names [get_ports tgt*]
set_io_pin_constraint -region bottom:$south_dma  -pin_names [get_ports {dma_wr_o* dma_rd_i*}]
set_io_pin_constraint -region top:$north_dma     -pin_names [get_ports {dma_wr_i* dma_rd_o* core_clk core_rst_n test_mode scan_en}]

# ---- control port, clocks, resets and test -----------------------------------
set_io_pin_constraint -region top:$north_east -pin_names [get_ports {ctl_* hclk hrst_n}]
set_io_pin_constraint -region top:$north_west -pin_names [get_ports {rx_rst_n* scan_in* scan_out*}]

# ---- placement -----------------------------------------------------------------
# A quick placement without the ports first gives the pins an order that
# follows their cells.
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { incr cells }
}
if {$cells > 0} {
    global_placement -skip_io -density $place_density
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks

# ---- checks --------------------------------------------------------------------
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { incr unplaced }
}
if {$unplaced} {
    error "$unplaced ports have no pin"
}

stage_done 2_3_pins
