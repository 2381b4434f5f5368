# ============================================================================
# spares.tcl : spare cell groups and the revision field's place
# ============================================================================

# Sourced by place.tcl between global placement and the scan chains, with the
# design, its constraints and the block loaded.

set spare_block  [ord::get_db_block]
set spare_dbu    [$spare_block getDefUnits]
set spare_list   $build/spares.list

# ---- cells of a group ------------------------------------------------------------
# In row order. Inputs tied high or low share the group's own ties, at most
# tie_loads a tie, and outputs stay open. A flip-flop's clock, scan enable and
# scan input are joined below and by the chain stitching.
#                 cell        master                 high        low
set spare_cells [list \
    [list tie_high0  [lindex $tie_high 0]  {}          {}] \
    [list nand0      sg13g2_nand2_1        {A B}       {}] \
    [list nand1      sg13g2_nand2_1        {A B}       {}] \
    [list flop0      $scan_flop_cell       {RESET_B}   {D}] \
    [list tie_low0   [lindex $tie_low 0]   {}          {}] \
    [list nor0       sg13g2_nor2_1         {}          {A B}] \
    [list nor1       sg13g2_nor2_1         {}          {A B}] \
    [list inv0       sg13g2_inv_1          {}          {A}] \
    [list inv1       sg13g2_inv_1          {}          {A}] \
    [list aoi        sg13g2_a21oi_1        {}          {A1 A2 B1}] \
    [list flop1      $scan_flop_cell       {RESET_B}   {D}] \
    [list tie_low1   [lindex $tie_low 0]   {}          {}] \
    [list mux        sg13g2_mux2_1         {}          {A0 A1 S}] \
    [list buffer     sg13g2_buf_4          {}          {A}] \
    [list delay      sg13g2_dlygate4sd3_1  {}          {A}] \
]

# ============================================================================
# Free sites
# ============================================================================

# Rows by height, and the spans in each row that macros, their keep-outs,
# fixed cells and earlier spares take. Other cells are legalized around them.
set spare_rows [dict create]
foreach row_object [$spare_block getRows] {
    set box [$row_object getBBox]
    dict set spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row_object getOrient] \
        [[$row_object getSite] getWidth] [$box dy]]
}
set spare_row_heights [lsort -integer [dict keys $spare_rows]]
set spare_taken [dict create]

proc spare_take {x0 y0 x1 y1} {
    foreach y $::spare_row_heights {
        set height [lindex [dict get $::spare_rows $y] 4]
        if {$y < $y1 && $y + $height > $y0} { dict lappend ::spare_taken $y [list $x0 $x1] }
    }
}

foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} continue
    set box [$inst getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set spare_base $spare_taken

# The free place for a run of the given width nearest to a point, searched in
# rows ever further from it. Returns x, y, orientation and the distance in um.
proc spare_find {x y width} {
    for {set reach [expr {40 * $::spare_dbu}]} {$reach < 2000 * $::spare_dbu} {set reach [expr {$reach * 2}]} {
        set best {}
        foreach row_y $::spare_row_heights {
            lassign [dict get $::spare_rows $row_y] row_x0 row_x1 orient site height
            set centre_y [expr {$row_y + $height / 2}]
            if {abs($centre_y - $y) > $reach} continue
            set spans [lsort -integer -index 0 [expr {[dict exists $::spare_taken $row_y] ? [dict get $::spare_taken $row_y] : {}}]]
            set free_x $row_x0
            foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
                lassign $span taken_x0 taken_x1
                set low  [expr {$row_x0 + (($free_x - $row_x0 + $site - 1) / $site) * $site}]
                set high [expr {min($taken_x0, $row_x1)}]
                if {$high - $low >= $width} {
                    set want [expr {$row_x0 + round(($x - $width / 2.0 - $row_x0) / $site) * $site}]
                    set at   [expr {min(max($want, $low), (($high - $width - $row_x0) / $site) * $site + $row_x0)}]
                    set cost [expr {abs($at + $width / 2.0 - $x) + abs($centre_y - $y)}]
                    if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
                        set best [list $cost $at $row_y $orient]
                    }
                }
                set free_x [expr {max($free_x, $taken_x1)}]
            }
        }
        if {$best ne ""} {
            lassign $best cost at row_y orient
            return [list $at $row_y $orient [expr {$cost / double($::spare_dbu)}]]
        }
    }
    error "no free row space for [expr {$width / double($::spare_dbu)}] um near [expr {$x / $::spare_dbu}] [expr {$y / $::spare_dbu}]"
}

# ============================================================================
# Groups
# ============================================================================

set spare_vdd     [$spare_block findNet VDD]
set spare_vss     [$spare_block findNet VSS]
set spare_enable  [[$spare_block findBTerm scan_en] getNet]
set spare_lines   {}
set spare_groups  0
set spare_count   0

proc spare_supply {inst} {
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER   { $iterm connect $::spare_vdd }
            GROUND  { $iterm connect $::spare_vss }
        }
    }
}

# One list line an instance: group, instance, master, origin in um,
# orientation, and every signal pin with the net it is meant to have (open,
# chain for the stitching, scan_en, or clock: and the clock's input port).
proc spare_line {group inst connections} {
    lassign [$inst getLocation] x y
    lappend ::spare_lines [format "%s %s %s %.3f %.3f %s %s" $group [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($::spare_dbu)}] [expr {$y / double($::spare_dbu)}] [$inst getOrient] [join $connections " "]]
}

# The revision field's open tie output is covered on Metal2 by an
# obstruction of its own, so that no wire of the release blocks its access,
# because a revision cannot take another cell. The change takes it off a pin
# it uses. A gate's output pin spans its inputs' access points, so gates get
# none, and the ECO passes over a spare whose pin the wires block (R18).
proc spare_keep_access {inst} {
    set metal2 [[[ord::get_db] getTech] findLayer Metal2]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        set box [$iterm getBBox]
        odb::dbObstruction_create $::spare_block $metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr ::spare_obstructions
    }
}
set spare_obstructions 0

# Builds a group at the nearest free place to a point. Without a clock net
# the flip-flops are left out.
proc spare_group {group x y clock} {
    set cells {}
    set width 0
    foreach entry $::spare_cells {
        lassign $entry cell master high low
        if {$clock eq "" && $master eq $::scan_flop_cell} continue
        set object [[ord::get_db] findMaster $master]
        if {$object eq "NULL"} { error "no master $master" }
        lappend cells [list $cell $object $high $low]
        incr width [$object getWidth]
    }
    lassign [spare_find $x $y $width] at row_y orient distance

    set ties [dict create high {} low {}]
    set loads [dict create high 0 low 0]
    set placed {}
    foreach entry $cells {
        lassign $entry cell master high low
        set inst [odb::dbInst_create $::spare_block $master spare_${group}_$cell]
        $inst setOrient $orient
        $inst setLocation $at $row_y
        $inst setPlacementStatus FIRM
        spare_supply $inst
        incr at [$master getWidth]
        if {[string match tie_* $cell]} {
            set level [expr {[string match tie_high* $cell] ? "high" : "low"}]
            set pin   [lindex [expr {$level eq "high" ? $::tie_high : $::tie_low}] 1]
            set net   [odb::dbNet_create $::spare_block spare_${group}_${cell}_net]
            [$inst findITerm $pin] connect $net
            dict lappend ties $level $net
        }
        lappend placed [list $cell $inst $high $low]
    }

    foreach entry $placed {
        lassign $entry cell inst high low
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match tie_* $cell]} {
                lappend connections [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
            }
        }
        foreach level {high low} pins [list $high $low] {
            foreach pin $pins {
                set index [expr {[dict get $loads $level] / $::tie_loads}]
                set net [lindex [dict get $ties $level] $index]
                if {$net eq ""} { error "group $group has too few tie-$level cells" }
                [$inst findITerm $pin] connect $net
                dict incr loads $level
                lappend connections $pin=[$net getName]
            }
        }
        if {[[$inst getMaster] getName] eq $::scan_flop_cell} {
            [$inst findITerm CLK] connect $clock
            [$inst findITerm SCE] connect $::spare_enable
            set output [odb::dbNet_create $::spare_block spare_${group}_${cell}_q]
            [$inst findITerm Q] connect $output
            lappend connections CLK=clock:[clock_source [$inst findITerm CLK]] SCE=scan_en SCD=chain Q=chain
        } else {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm getNet] eq "NULL"} { lappend connections [[$iterm getMTerm] getName]=open }
            }
        }
        spare_line $group $inst $connections
        set box [$inst getBBox]
        spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr ::spare_count
    }
    foreach net [concat [dict get $ties high] [dict get $ties low]] { $net setDoNotTouch 1 }
    incr ::spare_groups
    puts [format "spare group %-14s %2d cells at %.1f %.1f um, %.1f um from its point" $group [llength $placed] \
        [expr {[lindex [[lindex $placed 0 1] getLocation] 0] / double($::spare_dbu)}] \
        [expr {$row_y / double($::spare_dbu)}] $distance]
    return $distance
}

proc spare_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# ---- revision field -----------------------------------------------------------
# Each bit's tie pair stands side by side beside the read data register of
# that bit, and both cells and their nets are held from now on. The unit
# cells at their slots are passed over here only, so that a pair lands
# beside its register and not on it.
foreach inst [$spare_block getInsts] {
    if {[$inst getRegion] eq "NULL"} continue
    set box [$inst getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set revision_boxes {}
for {set bit 0} {$bit < 8} {incr bit} {
    set reader [sta::sta_to_db_inst [get_cells "u_ctl_regs.rdata_q\[$bit\]"]]
    set pair {}
    set width 0
    foreach cell {high_cell low_cell} {
        set inst [sta::sta_to_db_inst [get_cells "u_ctl_regs.u_rev_field.g_bit\[$bit\].$cell"]]
        lappend pair $inst
        incr width [[$inst getMaster] getWidth]
    }
    lassign [spare_centre [list $reader]] x y
    lassign [spare_find $x $y $width] at row_y orient distance
    foreach inst $pair {
        $inst setOrient $orient
        $inst setLocation $at $row_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr at [[$inst getMaster] getWidth]
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]}]
        if {$net ne "NULL"} { $net setDoNotTouch 1 }
        spare_keep_access $inst
        spare_line revision $inst [list [[$output getMTerm] getName]=[expr {$loads ? [$net getName] : "open"}]]
        set box [$inst getBBox]
        spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        lappend revision_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set spare_taken $spare_base
foreach box $revision_boxes { spare_take {*}$box }

# ---- full groups beside the control port and the flag registers -----------------
set control_flops {}
foreach inst [cells_named u_ctl_regs.*] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [clock_source $clock_pin] ne "hclk"} continue
    lappend control_flops [list [lindex [spare_centre [list $inst]] 1] $inst]
}
set control_flops [lmap entry [lsort -real -index 0 $control_flops] {lindex $entry 1}]
set half [expr {[llength $control_flops] / 2}]
foreach part {0 1} flops [list [lrange $control_flops 0 [expr {$half - 1}]] [lrange $control_flops $half end]] {
    lassign [spare_centre $flops] x y
    set nearest [lindex [lsort -real -index 0 [lmap inst $flops {list [expr {hypot([lindex [spare_centre [list $inst]] 0] - $x, \
        [lindex [spare_centre [list $inst]] 1] - $y)}] $inst}]] 0 1]
    spare_group control$part $x $y [[$nearest findITerm CLK] getNet]
}

foreach pair {0 1 2} {
    foreach kind {div err} {
        set port [sta::sta_to_db_port [get_ports "flag_$kind\[$pair\]"]]
        set flag [lindex [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$flag eq "" || [$flag findITerm CLK] eq "NULL"} { error "flag_$kind\[$pair\] is not driven by a register" }
        spare_group pair${pair}_$kind {*}[spare_centre [list $flag]] [[$flag findITerm CLK] getNet]
    }
}

# ---- gate-only grid ------------------------------------------------------------
# Points stand every spare_pitch um, centred on the core. A point inside a
# macro or its keep-out moves to the nearest free row space; one that would
# move more than half a pitch is skipped.
set columns [expr {max(1, int($core_width / $spare_pitch))}]
set lines   [expr {max(1, int($core_height / $spare_pitch))}]
set start_x [expr {$core_x0 + ($core_width - ($columns - 1) * $spare_pitch) / 2.0}]
set start_y [expr {$core_y0 + ($core_height - ($lines - 1) * $spare_pitch) / 2.0}]
set skipped 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {($start_x + $column * $spare_pitch) * $spare_dbu}]
        set y [expr {($start_y + $line * $spare_pitch) * $spare_dbu}]
        set width 0
        foreach entry $spare_cells {
            if {[lindex $entry 1] ne $scan_flop_cell} { incr width [[[ord::get_db] findMaster [lindex $entry 1]] getWidth] }
        }
        if {[lindex [spare_find $x $y $width] 3] > $spare_pitch / 2.0} {
            puts [format "grid point %.0f %.0f um skipped, no free row space within %.0f um" \
                [expr {$x / $spare_dbu}] [expr {$y / $spare_dbu}] [expr {$spare_pitch / 2.0}]]
            incr skipped
            continue
        }
        set distance [spare_group grid${line}_$column $x $y ""]
        if {$distance > 2 * $row_height} {
            puts [format "grid point %.0f %.0f um moved %.1f um to free row space" \
                [expr {$x / $spare_dbu}] [expr {$y / $spare_dbu}] $distance]
        }
    }
}

# ---- list and area -----------------------------------------------------------------
set handle [open $spare_list w]
puts $handle [join $spare_lines "\n"]
close $handle

set spare_area 0.0
foreach inst [$spare_block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set lib_cell [get_lib_cells */[[$inst getMaster] getName]]
    set spare_area [expr {$spare_area + [get_property $lib_cell area]}]
}
puts [format "spares: %d groups, %d cells, %.1f um2 by the slow Liberty, %d grid points skipped, list in %s" \
    $spare_groups $spare_count $spare_area $skipped $spare_list]
puts "$spare_obstructions open revision outputs kept free on Metal2"
