# stage checks that stop the flow

# every supply pin of every instance on a supply net of its kind
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "check_supplies: [llength $open] supply pins off their net, such as [lrange $open 0 9]"
    }
    puts "check_supplies: every supply pin connected"
}

# block instances fixed, on the placement grid, inside the core's L and apart
proc check_macros {block receiver_x receiver_y} {
    set core [$block getCoreArea]
    set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {$x1 % $site_step != 0} { lappend faults "$name is off the site grid" }
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$x2 > $receiver_x && $y2 > $receiver_y} { lappend faults "$name reaches into the receiver's quarter" }
        foreach {other other_box} $boxes {
            lassign $other_box ox1 oy1 ox2 oy2
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { lappend faults "$name overlaps $other" }
        }
        lappend boxes $name [list $x1 $y1 $x2 $y2]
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
