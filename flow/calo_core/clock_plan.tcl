# the planned clock trunks and branches of the core level (clock_plan.csv)

proc read_clock_plan {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set rows {}
    set fields {}
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set values [split $line ,]
        if {$fields eq ""} {
            set fields $values
            continue
        }
        if {[llength $values] != [llength $fields]} { error "clock plan: [llength $values] fields in '$line'" }
        set row {}
        foreach field $fields value $values { dict set row $field $value }
        lappend rows $row
    }
    if {[llength $rows] == 0} { error "clock plan: no stages in $path" }
    return $rows
}

# the net that a planned stage drives; a Verilog netlist cannot hold a net and
# an instance of one name
proc plan_net {stage} { return ${stage}_net }

# the clock whose pin feeds a stage
proc plan_clock {rows stage} {
    set from {}
    foreach row $rows { dict set from [dict get $row stage] [dict get $row from] }
    while {![string match "pin:*" [dict get $from $stage]]} { set stage [dict get $from $stage] }
    string range [dict get $from $stage] 4 end
}

# branch ends: stages with a leaf tree or a partition below them
proc plan_ends {rows {clock ""}} {
    set ends {}
    foreach row $rows {
        if {[dict get $row levels] eq ""} continue
        if {$clock ne "" && [plan_clock $rows [dict get $row stage]] ne $clock} continue
        lappend ends $row
    }
    return $ends
}

proc is_clock_gate {inst} { string match *sdlclkp* [[$inst getMaster] getName] }

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    return "NULL"
}

# Places the planned drivers, each with a net of its own name, and takes every
# sink off the clock pins' nets: partition pins to their branch, each table's
# clock pins and gates to its port's branch, and the rest to the branch whose
# area holds them, or lies nearest. Gates first move to the middle of their
# registers, so that their own trees stay short.
proc build_clock_plan {block dbu rows part_master sram_master} {
    set db [ord::get_db]
    foreach row $rows {
        set stage [dict get $row stage]
        set master [$db findMaster [dict get $row cell]]
        if {$master eq "NULL"} { error "clock plan: no cell [dict get $row cell]" }
        set inst [odb::dbInst_create $block $master $stage]
        $inst setLocation [expr {round([dict get $row x] * $dbu)}] [expr {round([dict get $row y] * $dbu)}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block [plan_net $stage]]
        $net setSigType CLOCK
        set from [dict get $row from]
        if {[string match "pin:*" $from]} {
            set source [[$block findBTerm [string range $from 4 end]] getNet]
        } else {
            set source [$block findNet [plan_net $from]]
        }
        if {$source eq "NULL"} { error "clock plan: $stage has no source $from" }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "SIGNAL"} { $term connect $source }
            if {[$term isOutputSignal]} { $term connect $net }
        }
    }

    foreach clock [lsort -unique [lmap row $rows {plan_clock $rows [dict get $row stage]}]] {
        set pin_net [[$block findBTerm $clock] getNet]
        set ends [plan_ends $rows $clock]
        set sinks {}
        foreach term [$pin_net getITerms] {
            if {[string match "clk_trunk_*" [[$term getInst] getName]] || [string match "axi_trunk_*" [[$term getInst] getName]]} continue
            lappend sinks $term
        }

        # gates into the middle of their registers
        foreach term $sinks {
            set inst [$term getInst]
            if {![is_clock_gate $inst]} continue
            set xs {}
            set ys {}
            foreach load [[output_net $inst] getITerms] {
                if {[$load isOutputSignal]} continue
                set box [[$load getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {[llength $xs] == 0} continue
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }

        set counts {}
        foreach term $sinks {
            set inst [$term getInst]
            set name [$inst getName]
            set end ""
            if {[[$inst getMaster] getName] eq $part_master && [regexp {u_part([0-9]+)$} $name -> index]} {
                set end clk_branch_part$index
            } elseif {[[$inst getMaster] getName] eq $sram_master && [regexp {u_(ecal|hcal)_table([0-9]+)} $name -> kind index]} {
                set port [string index [[$term getMTerm] getName] end]
                set end clk_branch_$kind${index}_port$port
            } elseif {[is_clock_gate $inst] && [regexp {u_(ecal|hcal)_table([0-9]+)\.u_(port|read|lookup)_gate} $name -> kind index gate]} {
                set end clk_branch_$kind${index}_port[expr {$gate eq "lookup" ? 1 : 0}]
            } elseif {[set end [named_end $ends $name]] ne ""} {
            } else {
                set end [nearest_area $ends $inst $dbu]
            }
            set net [$block findNet [plan_net $end]]
            if {$net eq "NULL"} { error "clock plan: $name goes to $end, which the plan does not hold" }
            $term disconnect
            $term connect $net
            dict incr counts $end
        }
        if {[llength [$pin_net getITerms]] != 1} { error "clock plan: $clock still drives [llength [$pin_net getITerms]] pins" }
        dict for {end count} $counts { puts [format "clock plan: %-26s %5d sinks" $end $count] }
    }

    # planned cells stay as placed through the tree and repair, and so do the
    # trunk's nets; the branch ends' nets take the leaf trees
    foreach row $rows {
        set_dont_touch [get_cells [dict get $row stage]]
        if {[dict get $row levels] eq ""} { set_dont_touch [get_nets [plan_net [dict get $row stage]]] }
    }
}

# the branch end that takes an instance by name, or ""
proc named_end {ends name} {
    foreach row $ends {
        set area [dict get $row area]
        if {[string match "inst:*" $area] && [string match [string range $area 5 end] $name]} { return [dict get $row stage] }
    }
    return ""
}

# the branch end whose area holds the instance, else the one whose area lies nearest
proc nearest_area {ends inst dbu} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best ""
    set best_distance inf
    foreach row $ends {
        set area [dict get $row area]
        if {$area eq "" || [string match "inst:*" $area]} {
            if {[llength $ends] == 1} { return [dict get $row stage] }
            continue
        }
        lassign [split $area :] x1 y1 x2 y2
        set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
        set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
        set distance [expr {$dx + $dy}]
        if {$distance < $best_distance} {
            set best [dict get $row stage]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "clock plan: no branch area for [$inst getName]" }
    return $best
}

# nets that take a leaf tree: behind the gates first, then the branch ends'
proc gated_clock_nets {rows block} {
    set nets {}
    foreach row [plan_ends $rows] {
        foreach term [[$block findNet [plan_net [dict get $row stage]]] getITerms] {
            set inst [$term getInst]
            if {[$term isOutputSignal] || ![is_clock_gate $inst]} continue
            set net [output_net $inst]
            if {$net ne "NULL"} { lappend nets [$net getName] }
        }
    }
    return $nets
}

proc end_clock_nets {rows} {
    lmap row [plan_ends $rows] {
        if {[dict get $row levels] eq "block"} continue
        plan_net [dict get $row stage]
    }
}

# register clock pins below a net, through buffers and gates; macros left out
proc registers_below {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} continue
        if {[$master isSequential] && ![is_clock_gate $inst]} {
            lappend found "[$inst getName]/[[$term getMTerm] getName]"
            continue
        }
        set out [output_net $inst]
        if {$out ne "NULL"} { lappend found {*}[registers_below $out] }
    }
    return $found
}

# mean arrival of a branch end's registers at a corner, or of a partition's
# registers as its pin's arrival and its own tree
proc end_arrival_at {block row clock corner part_lib} {
    set stage [dict get $row stage]
    set net [$block findNet [plan_net $stage]]
    if {[dict get $row levels] eq "block"} {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                return [clock_pin_latency [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] $clock $corner $part_lib]
            }
        }
        error "clock plan: $stage drives no partition"
    }
    set pins [registers_below $net]
    if {[llength $pins] == 0} { return "" }
    set total 0.0
    foreach pin $pins { set total [expr {$total + [pin_latency [get_pins $pin] $clock $corner]}] }
    expr {$total / [llength $pins]}
}

proc end_arrival {block row clock part_lib} { end_arrival_at $block $row $clock ss $part_lib }

# cells between a net and each register or macro clock pin below it
proc tree_depths {net {depth 0}} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || ([$master isSequential] && ![is_clock_gate $inst])} {
            lappend found $depth
            continue
        }
        set out [output_net $inst]
        if {$out ne "NULL"} { lappend found {*}[tree_depths $out [expr {$depth + 1}]] }
    }
    return $found
}

# arrival at each branch end's output and at its registers, and the levels of
# its leaf tree (fewest and most cells down to a clock pin, gates counted)
proc report_branches {rows block part_lib file} {
    set out [open $file w]
    puts $out [format "%-26s %-28s %9s %9s %6s %7s" "branch end" "cell" "end (ns)" "regs (ns)" "regs" "levels"]
    foreach row [plan_ends $rows] {
        set stage [dict get $row stage]
        set clock [plan_clock $rows $stage]
        set arrival [end_arrival $block $row $clock $part_lib]
        set levels block
        set count 1
        set registers -
        if {$arrival ne ""} { set registers [format %.3f $arrival] }
        if {[dict get $row levels] ne "block"} {
            set net [$block findNet [plan_net $stage]]
            set count [llength [registers_below $net]]
            set depths [tree_depths $net]
            set levels [tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]
        }
        puts $out [format "%-26s %-28s %9.3f %9s %6d %7s" $stage [[[$block findInst $stage] getMaster] getName] \
            [pin_latency [get_pins $stage/X] $clock ss] $registers $count $levels]
    }
    close $out
}

# The stages trimmed with a branch end: the end, and in front of it every stage
# that stands beside the next and feeds nothing else. A repeater of a long
# branch net keeps its cell, since the net is planned within that cell's reach.
proc feed_stages {rows stage} {
    set from [dict create]
    set wire [dict create]
    foreach row $rows {
        dict set from [dict get $row stage] [dict get $row from]
        dict set wire [dict get $row stage] [dict get $row wire]
    }
    set sources [dict values $from]
    set stages [list $stage]
    set pad [dict get $from $stage]
    while {![string match "pin:*" $pad] && [llength [lsearch -all -exact $sources $pad]] == 1 && [dict get $wire $pad] <= 50} {
        set stages [linsert $stages 0 $pad]
        set pad [dict get $from $pad]
    }
    return $stages
}

# every combination of one cell from each list
proc cell_choices {lists} {
    set choices [list {}]
    foreach list $lists {
        set choices [concat {*}[lmap choice $choices { lmap cell $list { linsert $choice end $cell } }]]
    }
    return $choices
}

# The cells of a feed's stages that bring the arrival that the measure command
# returns nearest the aim, within the slew limit at the loads, by at least the
# gain over the cells in place. Up to 48 combinations are all timed. Beyond
# that, since a timing update costs about 0.15 s here, each stage's cells are
# timed alone, every combination is predicted as the sum of their changes, and
# the eight predicted nearest the aim are timed; a second pass does the same
# from the best of those. The stages are left with the chosen cells.
proc choose_feed_cells {stages lists loads max_slew aim measure estimate gain} {
    set best [lmap name $stages {[[[ord::get_db_block] findInst $name] getMaster] getName}]
    set best_error [expr {abs([{*}$measure] - $aim)}]
    set every [cell_choices $lists]
    for {set pass 0} {$pass < 2} {incr pass} {
        set start $best
        set choices $every
        if {[llength $every] > 48} { set choices [predicted_choices $stages $lists $start $aim $measure $estimate 8] }
        foreach choice $choices {
            if {$choice eq $start} continue
            foreach name $stages cell $choice { replace_cell [get_cells $name] $cell }
            if {$estimate} { estimate_parasitics -global_routing }
            set slew [tcl::mathfunc::max {*}[lmap load $loads {pin_slew $load ss}]]
            if {$slew > $max_slew} continue
            set error [expr {abs([{*}$measure] - $aim)}]
            if {$error < $best_error - $gain} {
                set best $choice
                set best_error $error
            }
        }
        foreach name $stages cell $best { replace_cell [get_cells $name] $cell }
        if {$estimate} { estimate_parasitics -global_routing }
        if {[llength $every] <= 48 || $best eq $start} break
    }
    return $best
}

# the combinations whose arrival, predicted from each stage's change alone
# against the cells in place, lies nearest the aim
proc predicted_choices {stages lists current aim measure estimate count} {
    set before [{*}$measure]
    set changes {}
    foreach name $stages list $lists cell_in_place $current {
        set change [dict create $cell_in_place 0.0]
        foreach cell $list {
            if {$cell eq $cell_in_place} continue
            replace_cell [get_cells $name] $cell
            if {$estimate} { estimate_parasitics -global_routing }
            dict set change $cell [expr {[{*}$measure] - $before}]
        }
        replace_cell [get_cells $name] $cell_in_place
        if {$estimate} { estimate_parasitics -global_routing }
        lappend changes $change
    }
    set ranked [lmap choice [cell_choices $lists] {
        set predicted $before
        foreach cell $choice change $changes { set predicted [expr {$predicted + [dict get $change $cell]}] }
        list [expr {abs($predicted - $aim)}] $choice
    }]
    lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

# input pins on the nets that the stages drive
proc stage_loads {block stages} {
    concat {*}[lmap name $stages {
        lmap term [[$block findNet [plan_net $name]] getITerms] {
            if {[$term isOutputSignal]} continue
            get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
        }
    }]
}

# One trim of each branch end: its cell, or with the stages in front of it that
# stand beside it and feed it alone, the cells of the lists that bring its
# registers' mean nearest the aim, among those that keep the slew at every pin
# of the trimmed stages' nets within the limit. The aim is the core registers'
# mean, less the lead for a partition, and less a little for the branches whose
# registers take partition outputs.
proc trim_branch_ends {rows block target leads ahead cells pad_cells max_slew part_lib part_lib_fast file} {
    set out [open $file w]
    puts $out [format "%-26s %-32s %-32s %8s %8s %8s %8s %8s %7s" "branch end" "cells" "trimmed to" "aim" "before" "after" "end" "ff" "share"]
    puts $out "(ns on global routes: the aim, the branch registers' mean before and after, the branch end's output before, at ss, and the registers' mean after at ff)"
    # core ends first, then the partitions against the registers' mean after them
    set ends [concat [lmap row [plan_ends $rows] { expr {[dict get $row levels] eq "block" ? [continue] : $row} }] \
        [lmap row [plan_ends $rows] { expr {[dict get $row levels] eq "block" ? $row : [continue]} }]]
    set partitions_aimed 0
    foreach row $ends {
        set stage [dict get $row stage]
        set clock [plan_clock $rows $stage]
        set aim $target
        if {[dict exists $ahead $stage]} { set aim [expr {$target - [dict get $ahead $stage]}] }
        if {[dict get $row levels] eq "block"} {
            if {!$partitions_aimed} {
                set target [register_latency clk ss]
                puts $out [format "(core registers' mean after the core ends' trim %.3f ns)" $target]
                set partitions_aimed 1
            }
            regexp {part([0-9]+)$} $stage -> index
            if {![dict exists $leads u_part$index]} { error "trim: no lead for u_part$index" }
            set aim [expr {$target - [dict get $leads u_part$index]}]
        }
        set before [end_arrival $block $row $clock $part_lib]
        if {$before eq ""} {
            puts $out [format "%-26s no registers, kept" $stage]
            continue
        }
        set base [pin_latency [get_pins $stage/X] $clock ss]
        # the stages in front take the pad cells, and the end then one of the strong cells
        set stages [feed_stages $rows $stage]
        set lists [list $cells]
        if {[llength $stages] > 1} {
            set lists [lrepeat [expr {[llength $stages] - 1}] $pad_cells]
            lappend lists [lsearch -all -inline -regexp $cells {buf_(12|16)$|clkbuf_16$}]
        }
        set old [lmap name $stages {[[$block findInst $name] getMaster] getName}]
        foreach name $stages { unset_dont_touch [get_cells $name] }
        set best [choose_feed_cells $stages $lists [stage_loads $block $stages] $max_slew $aim \
            [list end_arrival $block $row $clock $part_lib] 1 0.0]
        foreach name $stages { set_dont_touch [get_cells $name] }
        set after [end_arrival $block $row $clock $part_lib]
        set fast [end_arrival_at $block $row $clock ff $part_lib_fast]
        set share [expr {abs($after - $before) / $base}]
        puts $out [format "%-26s %-32s %-32s %8.3f %8.3f %8.3f %8.3f %8.3f %6.1f%%%s" $stage [string map {sky130_fd_sc_hd__ ""} [join $old +]] \
            [string map {sky130_fd_sc_hd__ ""} [join $best +]] $aim $before $after $base $fast [expr {100 * $share}] \
            [expr {$share > 0.1 ? "  over a tenth" : ""}]]
    }
    close $out
}
