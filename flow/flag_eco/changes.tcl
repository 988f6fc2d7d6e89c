# work of the core level's ECO stage on the routed database

# master of every cell but taps, fill and decap, by instance
proc layout_cells {block physical} {
    set masters {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $physical && ![[$inst getMaster] isBlock]} { dict set masters [$inst getName] $master }
    }
    return $masters
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# touched nets left without pins go
proc drop_empty_nets {block touched_name} {
    upvar $touched_name touched
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict unset touched $name
        } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            dict unset touched $name
        }
    }
}

proc free_net_name {block name} {
    if {[$block findNet $name] eq "NULL"} { return $name }
    for {set index 1} {[$block findNet ${name}_eco$index] ne "NULL"} {incr index} {}
    return ${name}_eco$index
}

# gates of the base layout whose outputs drive nothing, found again after each
# removal, registers aside
proc unloaded_gates {block frozen} {
    set found {}
    set pending [$block getInsts]
    while {[llength $pending]} {
        set next {}
        foreach inst $pending {
            set name [$inst getName]
            if {![dict exists $frozen $name] || [dict exists $found $name]} continue
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            set outputs 0
            set loaded 0
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    incr outputs
                    if {$net eq "NULL"} continue
                    if {[llength [$net getBTerms]] > 0} { set loaded 1 }
                    foreach load [$net getITerms] {
                        set load_name [[$load getInst] getName]
                        if {$load_name ne $name && ![dict exists $found $load_name]} { set loaded 1 }
                    }
                } elseif {$net ne "NULL"} {
                    lappend inputs $net
                }
            }
            if {$outputs == 0 || $loaded} continue
            dict set found $name $inst
            foreach net $inputs {
                set driver [net_driver $net]
                if {$driver ne "NULL"} { lappend next [$driver getInst] }
            }
        }
        set pending $next
    }
    return [dict keys $found]
}

# new cells at the mean place of the cells they join, in rounds
proc place_by_neighbors {block added frozen} {
    set places {}
    set neighbors {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            foreach other_iterm [[$iterm getNet] getITerms] {
                set other [$other_iterm getInst]
                if {$other eq $inst} continue
                dict lappend neighbors [$inst getName] [$other getName]
                if {[dict exists $frozen [$other getName]]} { dict set places [$other getName] [center_of $other] }
            }
        }
    }
    if {[dict size $places] == 0} { error "place_by_neighbors: the new cells join no cell of the base layout" }
    set start [list 0 0]
    dict for {name place} $places { set start [lmap a $start b $place { expr {$a + $b} }] }
    set start [lmap a $start { expr {$a / [dict size $places]} }]
    foreach inst $added { dict set places [$inst getName] $start }
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $added {
            if {![dict exists $neighbors [$inst getName]]} continue
            set names [dict get $neighbors [$inst getName]]
            set sum [list 0 0]
            foreach name $names { set sum [lmap a $sum b [dict get $places $name] { expr {$a + $b} }] }
            dict set places [$inst getName] [lmap a $sum { expr {$a / [llength $names]} }]
        }
    }
    foreach inst $added {
        $inst setLocation {*}[dict get $places [$inst getName]]
        $inst setPlacementStatus PLACED
    }
}

# mean place of a net's loads
proc loads_center {net driver} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver} continue
        lassign [center_of [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
        incr count
    }
    if {$count == 0} { return "" }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# placement statuses of every cell, held and given back
proc lock_cells {block} {
    set statuses {}
    foreach inst [$block getInsts] {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $statuses
}

proc unlock_cells {block statuses} {
    dict for {name status} $statuses {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus $status }
    }
}

# the leaf net below a clock net, through buffers and inverters but no gate,
# whose register lies nearest the instance: the net and that register
proc nearest_leaf {root inst} {
    lassign [center_of $inst] x y
    set best ""
    set best_sink ""
    set best_distance ""
    set pending [list $root]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set sink [$term getInst]
            set master [$sink getMaster]
            if {[$master isBlock] || [is_clock_gate $sink] || $sink eq $inst} continue
            if {[$master isSequential]} {
                if {[[$term getMTerm] getName] ne "CLK"} continue
                lassign [center_of $sink] sink_x sink_y
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $net
                    set best_sink [$sink getName]
                    set best_distance $distance
                }
                continue
            }
            set next [output_net $sink]
            if {$next ne "NULL"} { lappend pending $next }
        }
    }
    list $best $best_sink
}

# the link of a scan chain between two registers of the instance's clock port,
# one driving the other's scan input straight, nearest the instance
proc nearest_scan_link {block inst} {
    set clock [scan_clock_port $inst]
    lassign [center_of $inst] x y
    set best {}
    set best_distance ""
    foreach next [scan_cells $block] {
        if {$next eq $inst} continue
        set link [[$next findITerm SCD] getNet]
        if {$link eq "NULL"} continue
        set driver [net_driver $link]
        if {$driver eq "NULL"} continue
        set previous [$driver getInst]
        if {[$previous findITerm SCD] eq "NULL" || $previous eq $inst} continue
        if {[scan_clock_port $next] ne $clock || [scan_clock_port $previous] ne $clock} continue
        lassign [center_of $next] next_x next_y
        lassign [center_of $previous] previous_x previous_y
        set distance [expr {abs($next_x - $x) + abs($next_y - $y) + abs($previous_x - $x) + abs($previous_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list [$previous getName] [$next getName]]
            set best_distance $distance
        }
    }
    if {$best eq ""} { return [list "" ""] }
    return $best
}

# the scan input port at the head of an instance's chain, back through the
# scan inputs, lockup latches and repair buffers before it
proc scan_chain_port {inst} {
    set net [[$inst findITerm SCD] getNet]
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        foreach pin {SCD D A} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan_chain_port: no scan input port found before [$inst getName]"
}

# every base cell but the released ones and every untouched net held, and
# every net on a table's pin
proc hold_base {block frozen touched {released {}}} {
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $frozen $name] && ![dict exists $released $name] && ![$inst isDoNotTouch]} { lappend held $inst }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
        set table_pin 0
        foreach term [$net getITerms] {
            if {[[[$term getInst] getMaster] getName] eq $::env(SRAM_MASTER)} { set table_pin 1 }
        }
        if {$table_pin || ![dict exists $touched [$net getName]]} { lappend held $net }
    }
    foreach object $held { $object setDoNotTouch 1 }
    return $held
}

proc release_base {held} {
    foreach object $held { $object setDoNotTouch 0 }
}

# nets at the pins that break a slew, capacitance or fanout limit
proc limit_nets {} {
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set nets {}
    foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net eq ""} { set net [get_nets -quiet -of_objects [get_ports -quiet $pin]] }
        if {$net ne ""} { lappend nets [[sta::sta_to_db_net $net] getName] }
    }
    return [lsort -unique $nets]
}

# nets taken off and routed again, on their own
proc reroute_nets {block names route_args} {
    global_route -start_incremental
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route {*}$route_args
    set_thread_count $::env(STAGE_THREADS)
}

# nets of the cells that the stage added are touched
proc touch_new_cell_nets {block frozen touched_name} {
    upvar $touched_name touched
    foreach inst [$block getInsts] {
        if {[dict exists $frozen [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
        }
    }
}

# The router takes the receiver's quarter for an obstruction and marks the pins
# on the notch edges against it, which the sign-off checker does not, so those
# are left out of the count.
proc router_violations {report block dbu receiver_x} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set markers [split [string map [list "violation type:" \x01] [read $file]] \x01]
    close $file
    set other 0
    foreach marker [lrange $markers 1 end] {
        if {[regexp {obstruction:\s*\n} $marker] && [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $marker -> x1 y1 x2 y2]
                && (abs($x2 - $receiver_x) < 0.01 || abs($y2 - [[$block getDieArea] yMax] / 2.0 / $dbu) < 0.01)} continue
        incr other
    }
    return $other
}

# routed wire of a net by layer, in database units
proc wire_by_layer {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
    return $lengths
}

# The change report: counts and share, then cells added with their places,
# removed with their reasons, resized and joined anew, the new registers'
# clocks and chains, and the touched nets with their wire by layer. The
# removed cells are also written one a line for the sign-off configuration.
proc write_changes {block reports start_cells physical reasons ends clocked stitched touched} {
    set dbu [$block getDbUnitsPerMicron]
    set now [layout_cells $block $physical]
    set added {}
    set resized {}
    dict for {name master} $now {
        if {![dict exists $start_cells $name]} {
            lappend added $name
        } elseif {[dict get $start_cells $name] ne $master} {
            lappend resized $name
        }
    }
    set removed [lmap name [dict keys $start_cells] { expr {[dict exists $now $name] ? [continue] : $name} }]
    set joined [lmap iterm $ends { [$iterm getInst] getName }]
    set count [expr {[llength $added] + [llength $removed] + [llength $resized]}]
    set share [expr {100.0 * $count / [dict size $start_cells]}]
    set summary [list \
        "cells in the base layout: [dict size $start_cells]" \
        "cells added: [llength $added]" \
        "cells removed: [llength $removed]" \
        "cells resized: [llength $resized]" \
        "registers joined anew: [llength $joined]" \
        [format "changed: %d of %d cells, %.2f%%" $count [dict size $start_cells] $share]]

    set file [open $reports/6_eco_changes.txt w]
    puts $file [join $summary "\n"]
    puts $file "\nadded (cell, master, x, y in um):"
    set x1 ""
    foreach name [lsort $added] {
        set inst [$block findInst $name]
        lassign [center_of $inst] x y
        puts $file [format "  %-48s %-32s %9.2f %9.2f" $name [dict get $now $name] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        lassign [box_of $inst] bx1 by1 bx2 by2
        if {$x1 eq ""} { lassign [list $bx1 $by1 $bx2 $by2] x1 y1 x2 y2 }
        set x1 [expr {min($x1, $bx1)}]
        set y1 [expr {min($y1, $by1)}]
        set x2 [expr {max($x2, $bx2)}]
        set y2 [expr {max($y2, $by2)}]
    }
    puts $file "\nremoved (cell, reason):"
    foreach name [lsort $removed] {
        set reason [expr {[dict exists $reasons $name] ? [dict get $reasons $name] : "removed by repair"}]
        puts $file "  $name: $reason"
    }
    puts $file "\nresized:"
    foreach name [lsort $resized] { puts $file "  $name [dict get $start_cells $name] -> [dict get $now $name]" }
    puts $file "\nregisters joined anew:"
    foreach name $joined { puts $file "  $name" }
    puts $file "\nnew registers (register, branch end, leaf net, nearest register on it):"
    foreach entry $clocked { puts $file "  [join $entry {, }]" }
    puts $file "\nscan (register, after, before, chain's input):"
    foreach entry $stitched { puts $file "  [join $entry {, }]" }
    puts $file "\ntouched nets (net, wire by layer in um):"
    set layers {}
    foreach name [lsort $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set lengths [wire_by_layer $net]
        dict for {layer length} $lengths { dict incr layers $layer $length }
        puts $file "  $name [join [dict values [dict map {layer length} $lengths { format "%s %.1f" $layer [expr {double($length) / $dbu}] }]] {, }]"
    }
    set layer_summary [join [dict values [dict map {layer length} [lsort -stride 2 -index 0 $layers] {
        format "%s %.1f um" $layer [expr {double($length) / $dbu}] }]] ", "]
    lappend summary "touched nets: [llength $touched], wire by layer: $layer_summary"
    if {$x1 ne ""} {
        lappend summary [format "new cells within (%.1f, %.1f) to (%.1f, %.1f) um" [expr {double($x1) / $dbu}] \
            [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    }
    puts $file "\n[lindex $summary end-1]"
    if {$x1 ne ""} { puts $file [lindex $summary end] }
    close $file

    set file [open $reports/6_eco_removed.txt w]
    foreach name [lsort $removed] {
        puts $file "$name\t[expr {[dict exists $reasons $name] ? [dict get $reasons $name] : {removed by repair}}]"
    }
    close $file
    return $summary
}
