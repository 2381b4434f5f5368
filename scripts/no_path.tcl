# ============================================================================
# no_path.tcl : control-port input to output paths, no exception in force
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 2

set database $::env(NOPATH_DB)
set sdc_dir  $::env(NOPATH_SDC_DIR)
set report   $::env(NOPATH_REPORT)

read_libraries slow
read_db $database
source $platform/setRC.tcl

# Path exceptions are taken out of a copy of the mode's SDC, so that a path
# hidden by a false path or a delay bound is still found. Clocks, port delays
# and case analysis stay.
set mode $::env(NOPATH_MODE)
set handle [open $sdc_dir/lsi_$mode.sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set copy [file rootname $report].$mode.sdc
set handle [open $copy w]
puts $handle [join $kept "\n"]
close $handle
read_constraints $copy

set inputs  [get_ports -filter "direction == input" ctl_*]
set outputs [get_ports -filter "direction == output" ctl_*]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "no control-port ports in $database"
}
estimate_parasitics -placement
set paths [find_timing_paths -from $inputs -to $outputs -unconstrained \
               -path_delay max -group_path_count 1000 -endpoint_path_count 100]

set handle [open $report w]
puts $handle [format "%-6s %d exceptions dropped, %d inputs, %d outputs, %d paths" $mode \
    $dropped [llength $inputs] [llength $outputs] [llength $paths]]
foreach path $paths {
    puts $handle [format "  PATH %s -> %s" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
if {[llength $paths]} {
    puts $handle "NOPATH FAIL $mode: [llength $paths] control-port paths from input to output"
} else {
    puts $handle "NOPATH PASS $mode: no control-port path from input to output"
}
close $handle
