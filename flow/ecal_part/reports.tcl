# timing, limits, clock and area of a stage at each corner, with a short summary
proc stage_reports {stage} {
    set reports $::env(REPORTS_DIR)
    file mkdir $reports
    report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.txt
    report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt

    set summary {}
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set scene [sta::find_scene $corner]
        lappend summary [format "%s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
            [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {min(0, [sta::worst_slack_scene $scene min]) * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
        lappend summary [format "%s worst setup slack %.3f hold slack %.3f" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    with_output_to_variable area { report_design_area }
    lappend summary [string trim $area]
    if {$::clock_tree_built} {
        with_output_to_variable skew { report_clock_skew -digits 3 }
        with_output_to_variable latency { report_clock_latency -digits 3 }
        lappend summary [string trim $skew] [string trim $latency]
    }
    set summary [join $summary "\n"]
    puts $summary
    set file [open $reports/${stage}_summary.txt w]
    puts $file $summary
    close $file
}
