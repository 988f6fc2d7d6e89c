# stage checks that stop the flow

# every supply pin of every instance on a supply net
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "check_supplies: [llength $open] supply pins not on their net, such as [lrange $open 0 9]"
    }
    puts "check_supplies: every supply pin connected"
}

# hard macros placed, fixed, inside the core, apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults] > 0} { error "check_macros: [join $faults {; }]" }
    puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# no endpoint, input or output without a constraint
proc check_constrained {} {
    with_output_to_variable report { check_setup -verbose }
    if {[string trim $report] ne ""} {
        puts $report
        error "check_constrained: the constraints leave paths untimed"
    }
    puts "check_constrained: every path constrained"
}
