# work on the routed core level: partition budgets, cell changes and their routing

# the partition's budgets as the budget table gives them
proc read_budget_table {path} {
    set file [open $path]
    set budgets [dict create ports {}]
    foreach line [split [read $file] "\n"] {
        switch [lindex $line 0] {
            period - setup - hold - clock { dict set budgets [lindex $line 0] [lindex $line 1] }
            port { dict set budgets ports [lindex $line 1] [lrange $line 2 end] }
        }
    }
    close $file
    foreach key {period setup hold clock} {
        if {![dict exists $budgets $key]} { error "budgets: no $key in $path" }
    }
    return $budgets
}

# The latest or earliest of the budget clock's times that report_arrival or
# report_required gives a pin, on the side before (early) or after (late) the
# colon. A time of no clock, such as a free port's without an input delay, or
# of another clock is no budget figure, so the measure stops on it rather than
# count it.
proc pin_times {report pin scene side clock} {
    with_output_to_variable text { $report -scene $scene -digits 6 $pin }
    set times {}
    foreach line [split [string trim $text] "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {![regexp {^\((\S+) [\^v]\)((?: [rf] -?[0-9.]+:-?[0-9.]+)+)$} $line -> name figures] || $name ne $clock} {
            error "budgets: [get_full_name $pin] has a time that is not of $clock at $scene ($line)"
        }
        foreach {-> early late} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $figures] {
            lappend times [expr {$side eq "early" ? $early : $late}]
        }
    }
    return $times
}

# What each partition port uses of its budget at this level, as the flat budget
# check counts it, with the partition's own tree from its views: an input's late
# arrival at ss and early arrival at ff from its registers' mean, and an output's
# required times. Returns rows of partition, port, side, used, budget and margin.
proc partition_budget_rows {budgets master part_lib part_lib_fast} {
    set clock [dict get $budgets clock]
    set period [dict get $budgets period]
    set rows {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        set part [get_full_name $cell]
        set mean_ss [clock_pin_latency [get_pins $part/$clock] $clock ss $part_lib]
        set mean_ff [clock_pin_latency [get_pins $part/$clock] $clock ff $part_lib_fast]
        foreach pin [get_pins -of_objects $cell] {
            set port [get_property $pin lib_pin_name]
            if {![dict exists $budgets ports $port]} continue
            lassign [dict get $budgets ports $port] direction late_budget early_budget
            if {$direction eq "input"} {
                set late [pin_times report_arrival $pin ss late $clock]
                set early [pin_times report_arrival $pin ff early $clock]
                if {[llength $late]} {
                    set used [expr {[tcl::mathfunc::max {*}$late] - $mean_ss}]
                    lappend rows [list $part $port late $used $late_budget [expr {$late_budget - $used}]]
                }
                if {[llength $early]} {
                    set used [expr {[tcl::mathfunc::min {*}$early] - $mean_ff}]
                    lappend rows [list $part $port early $used $early_budget [expr {$used - $early_budget}]]
                }
            } else {
                set late [pin_times report_required $pin ss late $clock]
                set early [pin_times report_required $pin ff early $clock]
                if {[llength $late]} {
                    set used [expr {$period + $mean_ss - [dict get $budgets setup] - [tcl::mathfunc::min {*}$late]}]
                    lappend rows [list $part $port late $used $late_budget [expr {$late_budget - $used}]]
                }
                if {[llength $early]} {
                    set used [expr {$mean_ff + [dict get $budgets hold] - [tcl::mathfunc::max {*}$early]}]
                    lappend rows [list $part $port early $used $early_budget [expr {$used - $early_budget}]]
                }
            }
        }
    }
    if {![llength $rows]} { error "budgets: no partition port timed" }
    return $rows
}

# worst margin of each partition, late and early, and of all
proc budget_summary {rows} {
    set worst [dict create]
    foreach row $rows {
        lassign $row part port side used budget margin
        set key "$part $side"
        if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $margin $port]
        }
    }
    return $worst
}

proc worst_budget {rows} {
    tcl::mathfunc::min {*}[lmap row $rows { lindex $row 5 }]
}

# the rows measured with the given ports held at 0, as the constraints hold
# them, and those ports free again after
proc held_budget_rows {budgets master part_lib part_lib_fast ports} {
    set_case_analysis 0 [get_ports $ports]
    set rows [partition_budget_rows $budgets $master $part_lib $part_lib_fast]
    unset_case_analysis [get_ports $ports]
    return $rows
}

# every partition budget at or over the floor, or the stage stops and names
# the rows under it
proc hold_budgets {rows floor stage} {
    set short [lsort -real -index 5 [lmap row $rows { expr {[lindex $row 5] < $floor ? $row : [continue]} }]]
    if {![llength $short]} return
    set named [lmap row [lrange $short 0 3] {
        lassign $row part port side used budget margin
        format "%s/%s %s %.3f" $part $port $side $margin
    }]
    error [format "%s: a partition budget lost its margin, %d under %.3f ns (%s)" $stage [llength $short] $floor [join $named ", "]]
}

# An early margin under the floor gets a delay cell on the core side of the
# port, by the partition pin for an input and by the net's loads for an
# output, so that the cell drives a short net. Returns the new cells.
proc delay_short_budgets {block rows floor cell} {
    set dbu [$block getDbUnitsPerMicron]
    set added {}
    foreach row $rows {
        lassign $row part port side used budget margin
        if {$side ne "early" || $margin >= $floor} continue
        set iterm [[$block findInst $part] findITerm $port]
        if {[$iterm isOutputSignal]} {
            set loads {}
            set x 0.0
            set y 0.0
            foreach term [[$iterm getNet] getITerms] {
                if {[$term isOutputSignal]} continue
                lappend loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
                lassign [$term getAvgXY] -> term_x term_y
                set x [expr {$x + $term_x}]
                set y [expr {$y + $term_y}]
            }
            if {[llength [[$iterm getNet] getBTerms]] || ![llength $loads]} {
                error "budgets: $part/$port drives a port or nothing on the core side"
            }
            set x [expr {$x / [llength $loads]}]
            set y [expr {$y / [llength $loads]}]
        } else {
            set loads [list [get_pins $part/$port]]
            lassign [$iterm getAvgXY] -> x y
        }
        # the long nets' repeaters and the partitions are held; each is let go
        # for the insertion alone
        set held {}
        foreach inst [concat [list [$block findInst $part]] [lmap load $loads { $block findInst [get_full_name [get_cells -of_objects $load]] }]] {
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend held $inst
            }
        }
        set name budget_delay_[string trim [regsub -all {[^A-Za-z0-9]+} $part/$port _] _]
        set delay [insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name $name -net_name $name]
        foreach inst $held { $inst setDoNotTouch 1 }
        lappend added [get_full_name $delay]
    }
    return $added
}

# master and place of every cell but fill and taps
proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
    return $cells
}

# cells added, removed, resized and moved between two snapshots
proc cell_changes {before after} {
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    dict for {name state} $after {
        if {![dict exists $before $name]} { dict incr counts added; continue }
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $state 0]} { dict incr counts resized }
        if {[lrange $old 1 2] ne [lrange $state 1 2]} { dict incr counts moved }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} { dict incr counts removed }
    }
    return $counts
}

# Cells whose master changed in an incremental routing session keep their place:
# decap under the new outline gives way, and only a cell that still overlaps
# another is legalized, with every other cell held. Two changed cells that now
# overlap, such as a feed's delay cell and the step beside it, are both
# legalized. The router then takes up the nets on their pins from what is left
# of their wires. A cell inserted off the rows' sites, such as a budget delay
# cell at its pin, is always legalized.
proc route_changed_cells {block names decap_cells route_args {inserted {}}} {
    set removed 0
    set overlapping $inserted
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set blocked 0
        foreach inst [$block getInsts] {
            if {[$inst getName] eq $name} continue
            set other [$inst getBBox]
            if {[$other xMin] >= [$box xMax] || [$other xMax] <= [$box xMin] || [$other yMin] >= [$box yMax]
                    || [$other yMax] <= [$box yMin]} continue
            set master [[$inst getMaster] getName]
            if {$master in $decap_cells} {
                odb::dbInst_destroy $inst
                incr removed
            } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
                set blocked 1
            }
        }
        if {$blocked && $name ni $overlapping} { lappend overlapping $name }
    }
    if {[llength $overlapping]} {
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getName] in $overlapping || [$inst getPlacementStatus] ne "PLACED"} continue
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
        detailed_placement
        foreach inst $held { $inst setPlacementStatus PLACED }
    }
    global_connect
    global_route -end_incremental
    detailed_route {*}$route_args
    return [list $removed $overlapping]
}

# Branch ends trimmed on the extracted layout: the partitions' ends against
# their leads, and the core ends whose registers take partition outputs against
# their aim ahead of the core registers' mean. Where delay cells beside an end
# feed it alone, those cells and the end's driver take the cells of the lists
# that bring the end's registers nearest the aim on the parasitics at hand,
# within the slew limit at the pins they drive; an end fed from the trunk takes
# a cell of the end list. Returns the cells that changed.
proc trim_ends_on_extraction {rows block leads ahead pad_cells driver_cells end_cells max_slew part_lib file} {
    set target [register_latency clk ss]
    set changed {}
    # core ends first, then the partitions against the mean that those leave
    set ends [concat [lmap row [plan_ends $rows] { expr {[dict get $row levels] eq "block" ? [continue] : $row} }] \
        [lmap row [plan_ends $rows] { expr {[dict get $row levels] eq "block" ? $row : [continue]} }]]
    set partitions_aimed 0
    foreach row $ends {
        set stage [dict get $row stage]
        if {[dict get $row levels] eq "block"} {
            if {!$partitions_aimed} {
                set target [register_latency clk ss]
                set partitions_aimed 1
            }
            regexp {part([0-9]+)$} $stage -> index
            if {![dict exists $leads u_part$index]} { error "trim: no lead for u_part$index" }
            set aim [expr {$target - [dict get $leads u_part$index]}]
        } elseif {[dict exists $ahead $stage]} {
            set aim [expr {$target - [dict get $ahead $stage]}]
        } else {
            continue
        }
        set stages [feed_stages $rows $stage]
        set lists [list $end_cells]
        if {[llength $stages] > 1} {
            set lists [concat [lrepeat [expr {[llength $stages] - 1}] $pad_cells] [list $driver_cells]]
        }
        set old [lmap name $stages {[[$block findInst $name] getMaster] getName}]
        set before [end_arrival $block $row clk $part_lib]
        foreach name $stages { unset_dont_touch [get_cells $name] }
        set best [choose_feed_cells $stages $lists [stage_loads $block $stages] $max_slew $aim \
            [list end_arrival $block $row clk $part_lib] 0 0.001]
        foreach name $stages { set_dont_touch [get_cells $name] }
        set after [end_arrival $block $row clk $part_lib]
        foreach name $stages cell $old new $best { if {$cell ne $new} { lappend changed $name } }
        puts $file [format "%-24s %-32s %-32s %8.3f %8.3f %8.3f %8.3f" $stage [string map {sky130_fd_sc_hd__ ""} [join $old +]] \
            [string map {sky130_fd_sc_hd__ ""} [join $best +]] $target $aim $before $after]
    }
    return $changed
}

# how far each trimmed end's registers stand from their aim at ss: the
# partitions' leads and the ends aimed ahead of the core registers' mean
proc end_offsets {rows block leads ahead part_lib} {
    set target [register_latency clk ss]
    set offsets [dict create]
    foreach row [plan_ends $rows] {
        set stage [dict get $row stage]
        if {[dict get $row levels] eq "block"} {
            regexp {part([0-9]+)$} $stage -> index
            set aim [expr {$target - [dict get $leads u_part$index]}]
        } elseif {[dict exists $ahead $stage]} {
            set aim [expr {$target - [dict get $ahead $stage]}]
        } else {
            continue
        }
        dict set offsets $stage [expr {[end_arrival $block $row clk $part_lib] - $aim}]
    }
    return $offsets
}

# lead of each partition's registers ahead of the core registers' mean at ss
proc partition_leads {rows block part_lib} {
    set target [register_latency clk ss]
    set leads [dict create]
    foreach row [plan_ends $rows] {
        if {[dict get $row levels] ne "block"} continue
        regexp {part([0-9]+)$} [dict get $row stage] -> index
        dict set leads u_part$index [expr {$target - [end_arrival $block $row clk $part_lib]}]
    }
    return $leads
}

# delay cells off the clock trees that drive a net longer than the given length (um),
# with the net's half perimeter
proc delay_cells_on_long_nets {block pattern length} {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [[$inst getMaster] getName]]} continue
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set box [$net getTermBBox]
            set span [expr {double([$box dx] + [$box dy]) / $dbu}]
            if {$span > $length && ![is_clock_net $net]} { lappend found [list [$inst getName] [$net getName] $span] }
        }
    }
    return $found
}

# a net of the clock trees: its driver is a planned stage or a tree buffer
proc is_clock_net {net} {
    regexp {^(clk|axi)_|^clknet_} [$net getName]
}

# A delay cell that drives a long net hands its delay to a new cell of its kind
# by the net's loads, and becomes the driver cell. Returns the changed cells.
proc move_delays_to_loads {block found driver_cell} {
    set dbu [$block getDbUnitsPerMicron]
    set changed {}
    foreach entry $found {
        lassign $entry name net_name
        set inst [$block findInst $name]
        set net [$block findNet $net_name]
        set loads {}
        set x 0.0
        set y 0.0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            lappend loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            lassign [$term getAvgXY] -> term_x term_y
            set x [expr {$x + $term_x}]
            set y [expr {$y + $term_y}]
        }
        foreach term [$net getBTerms] {
            lappend loads [get_ports [$term getName]]
            set box [$term getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set count [llength $loads]
        set master [[$inst getMaster] getName]
        set delay [insert_buffer -buffer_cell $master -load_pins $loads \
            -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
            -buffer_name ${name}_at_loads -net_name ${name}_at_loads]
        replace_cell [get_cells $name] $driver_cell
        lappend changed $name [get_full_name $delay]
    }
    return $changed
}
