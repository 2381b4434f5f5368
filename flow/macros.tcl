# ============================================================================
# macros.tcl : delay-line SRAMs and their keep-outs
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} { expr {round($value * $::dbu)} }

# ---- macros by pair ----------------------------------------------------------
# The first number in a macro's name is its pair, the last its word of the
# 96-bit codeword.
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    dict set found [lindex $numbers 0] [lindex $numbers end] $inst
}
foreach pair {0 1 2} {
    if {![dict exists $found $pair] || [dict size [dict get $found $pair]] != 3} {
        error "pair $pair does not have three $sram_cell macros"
    }
}

# ---- placement ---------------------------------------------------------------
# Upper row: words 0 and 1 in R0, pins down into the logic channel, west and
# east of the DMA channel. Lower row: word 2 mirrored (MX), pins up, west.
set west_x [expr {$core_x0 + $west_strip + $halo_side}]
set east_x [expr {$core_x0 + $dma_east + $halo_side}]
proc snap {value origin pitch} {
    expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

foreach pair {0 1 2} {
    set band_top    [expr {$core_y1 - $pair * $band_height}]
    set band_bottom [expr {$band_top - $band_height}]
    set upper_y     [snap [expr {$band_top - $halo_back - $sram_height}] $core_y0 $row_height]
    set lower_y     [snap [expr {$band_bottom + $halo_back}] $core_y0 $row_height]
    if {$upper_y + $sram_height > $band_top - $halo_back} {
        set upper_y [expr {$upper_y - $row_height}]
    }
    if {$lower_y < $band_bottom + $halo_back} {
        set lower_y [expr {$lower_y + $row_height}]
    }
    set spots [list \
        0 [list [snap $west_x 0 $site_width] $upper_y R0] \
        1 [list [snap $east_x 0 $site_width] $upper_y R0] \
        2 [list [snap $west_x 0 $site_width] $lower_y MX]]
    dict for {word spot} $spots {
        lassign $spot x y orient
        set inst [dict get $found $pair $word]
        place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
    }
}

# ---- keep-outs ---------------------------------------------------------------
# The back of a macro keeps halo_back, its pin side halo_pins for the escapes
# and its ends halo_side.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set below $halo_back
        set above $halo_pins
    } else {
        set below $halo_pins
        set above $halo_back
    }
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [um $halo_side]}] [expr {[$box yMin] - [um $below]}] \
        [expr {[$box xMax] + [um $halo_side]}] [expr {[$box yMax] + [um $above]}]
}
cut_rows

# ---- checks ------------------------------------------------------------------
# A macro outside the core, off the manufacturing grid or on another stops
# the flow.
set core  [$block getCoreArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "[$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

stage_done 2_2_macros
