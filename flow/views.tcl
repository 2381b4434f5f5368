# ============================================================================
# views.tcl : abstract, timing models and netlist for the top level
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set views $build/views
file mkdir $views

# write_timing_model counts an input's driving cell into every arc, so the
# models are written from a copy of the SDC without set_driving_cell.
set view_sdc $views/$design.sdc

# ============================================================================
# One session: one corner
# ============================================================================

if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set_thread_count $threads

    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_libraries $corner
    read_db $build/6_final.odb
    read_spef $build/6_final.spef
    set ::clock_tree_built 1
    read_constraints $view_sdc

    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
    }
    exit
}

# ============================================================================
# Driver: a session for each corner, then the netlist and parasitics
# ============================================================================

set source [open $root/constraints/lsi_func.sdc]
set text   [read $source]
close $source
set handle [open $view_sdc w]
puts -nonewline $handle [regsub -all -line {^set_driving_cell .*$} $text \
    "# set_driving_cell left out: the top's own drivers apply"]
close $handle

set failed {}
foreach entry $corners {
    set corner [lindex $entry 0]
    set ::env(VIEW_CORNER) $corner
    if {[catch {exec openroad -no_splash -exit [info script] > $views/$corner.log 2>@1}]} {
        lappend failed $corner
    }
}
unset ::env(VIEW_CORNER)
if {[llength $failed]} {
    error "views failed at [join $failed {, }], see $views"
}

# Port names keep the database's escapes before their brackets, which the
# top's tools would read as part of the name.
foreach file [glob $views/$design.lef $views/${design}_*.lib] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set handle [open $file w]
    puts -nonewline $handle [string map {"\\\[" "\[" "\\\]" "\]"} $text]
    close $handle
}

file copy -force $build/6_final.v $views/$design.v
file copy -force $build/6_final.spef $views/$design.spef
puts "views of $design in $views: [lsort [glob -tails -directory $views *]]"
