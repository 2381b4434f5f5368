# ============================================================================
# report.tcl : timing reports per scenario, setup and hold apart
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set stage   [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
set reports $build/reports/$stage

proc dropped_reason {mode corner check} {
    foreach rule $::dropped {
        lassign $rule mode_pattern corner_pattern check_pattern reason
        if {[string match $mode_pattern $mode] && [string match $corner_pattern $corner]
            && [string match $check_pattern $check]} {
            return $reason
        }
    }
    return ""
}

proc scenario_dir {mode corner check} {
    return $::reports/${mode}__${corner}__${check}
}

# ============================================================================
# One session: one mode at one corner
# ============================================================================

if {[info exists ::env(REPORT_MODE)]} {
    set mode   $::env(REPORT_MODE)
    set corner $::env(REPORT_CORNER)
    set entry  [lsearch -inline -index 0 $modes $mode]
    lassign $entry mode sdc period
    set_thread_count $threads

    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_libraries $corner
    read_db $build/$stage.odb
    source $platform/setRC.tcl

    # Parasitics come before the SDC, whose port budgets count from the mean
    # clock arrival that they give. The nominal extraction is shared by the
    # sessions and scaled for each corner.
    switch -glob $stage {
        5_1_* {
            estimate_parasitics -global_routing
            set parasitics "global route estimate, [file tail $platform]/setRC.tcl"
        }
        5_route - 5_3_* - 5_4_* - 6_* {
            set spef $reports/extracted.spef
            if {![file exists $spef]} {
                extract_parasitics -ext_model_file $rcx_rules
                write_spef $spef.new
                file rename -force $spef.new $spef
            }
            read_extracted $spef [list $corner] 0
            set parasitics [format "extracted, %s, capacitance x %.2f" [file tail $rcx_rules] \
                [dict get $corner_cap_scale $corner]]
        }
        default {
            estimate_parasitics -placement
            set parasitics "placement estimate, [file tail $platform]/setRC.tcl"
        }
    }

    # After the tree the SDC measures the port budgets from the built clocks.
    set ::clock_tree_built [expr {$stage ne "3_place"}]
    read_constraints $root/$sdc

    foreach check $checks {
        if {[dropped_reason $mode $corner $check] ne ""} continue
        set dir [scenario_dir $mode $corner $check]
        file mkdir $dir
        set side  [expr {$check eq "setup" ? "max" : "min"}]
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        set handle [open $dir/timing.rpt w]
        puts $handle [format "%-12s %s" mode       $mode]
        puts $handle [format "%-12s %s" corner     $corner]
        puts $handle [format "%-12s %s" check      $check]
        puts $handle [format "%-12s %s ns" period  $period]
        puts $handle [format "%-12s %s" sdc        $sdc]
        puts $handle [format "%-12s %s" database   $build/$stage.odb]
        puts $handle [format "%-12s %s" liberty    [corner_libs $corner]]
        puts $handle [format "%-12s %s" parasitics $parasitics]
        puts $handle [format "%-12s %.3f ns" worst $worst]
        puts $handle [format "%-12s %.3f ns" tns   $tns]
        puts $handle [string repeat - 78]
        close $handle
        report_checks -path_delay $side -group_path_count 20 -sort_by_slack -digits 3 -fields {slew cap fanout} >> $dir/timing.rpt
        set handle [open $dir/worst w]
        puts $handle [format "%.3f %.3f" $worst $tns]
        close $handle
    }
    exit
}

# ============================================================================
# Driver: run the plan, then summarize it per check
# ============================================================================

set planned {}
set sessions {}
foreach entry $modes {
    set mode [lindex $entry 0]
    foreach corner_entry $corners {
        set corner [lindex $corner_entry 0]
        foreach check $checks {
            if {[dropped_reason $mode $corner $check] eq ""} {
                lappend planned [list $mode $corner $check]
                if {[list $mode $corner] ni $sessions} { lappend sessions [list $mode $corner] }
            }
        }
    }
}
file delete -force $reports
file mkdir $reports

foreach session $sessions {
    lassign $session ::env(REPORT_MODE) ::env(REPORT_CORNER)
    set ::env(REPORT_STAGE) $stage
    set log $reports/[join $session __].log
    if {[catch {exec openroad -no_splash -exit [info script] > $log 2>@1}]} {
        puts "session $session failed, see $log"
    }
}
unset ::env(REPORT_MODE) ::env(REPORT_CORNER)

# The plan, not the folders on disk, says what must be there. A run with a
# scenario missing writes no summary.
set total [expr {[llength $modes] * [llength $corners] * [llength $checks]}]
set lines [list "stage $stage: [llength $planned] scenarios required of $total"]
foreach rule $dropped {
    lappend lines [format "  dropped   %-6s %-6s %-6s %s" {*}$rule]
}
set missing {}
set results [dict create]
foreach scenario $planned {
    lassign $scenario mode corner check
    set file [scenario_dir $mode $corner $check]/worst
    if {![file exists $file]} {
        lappend missing [join $scenario __]
        continue
    }
    lassign [string trim [exec cat $file]] worst tns
    dict lappend results $check [list $worst $tns $mode $corner]
    lappend lines [format "  %-6s %-6s %-6s worst %8.3f  tns %10.3f" $mode $corner $check $worst $tns]
}
if {[llength $missing]} {
    puts [join $lines "\n"]
    puts "no summary: [llength $missing] scenarios have no report: $missing"
    exit 1
}
foreach check $checks {
    set rows [lsort -real -index 0 [dict get $results $check]]
    lassign [lindex $rows 0] worst tns mode corner
    set failing 0
    foreach row $rows { if {[lindex $row 0] < 0} { incr failing } }
    lappend lines [format "%-6s worst %8.3f at %s/%s, %d of %d scenarios failing" \
        $check $worst $mode $corner $failing [llength $rows]]
}
set handle [open $reports/summary.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
