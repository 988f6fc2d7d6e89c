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

# arrival at each branch end's output and at its registers
proc report_branches {rows block part_lib file} {
    set out [open $file w]
    puts $out [format "%-26s %-28s %9s %9s %6s" "branch end" "cell" "end (ns)" "regs (ns)" "regs"]
    foreach row [plan_ends $rows] {
        set stage [dict get $row stage]
        set clock [plan_clock $rows $stage]
        set arrival [end_arrival $block $row $clock $part_lib]
        set count [expr {[dict get $row levels] eq "block" ? 1 : [llength [registers_below [$block findNet [plan_net $stage]]]]}]
        puts $out [format "%-26s %-28s %9.3f %9s %6d" $stage [[[$block findInst $stage] getMaster] getName] \
            [pin_latency [get_pins $stage/X] $clock ss] [expr {$arrival eq "" ? "-" : [format %.3f $arrival]}] $count]
    }
    close $out
}

# A repeater of a long branch net keeps its cell, since the net is planned
# within that cell's reach. Only a stage in front that stands beside the end
# is trimmed with it.
proc beside_end {rows stage} {
    foreach row $rows {
        if {[dict get $row stage] eq $stage} { return [expr {[dict get $row wire] <= 50}] }
    }
    return 0
}

# One trim of each branch end: its cell, or that of the stage in front of it
# where that stage stands beside it and feeds it alone, becomes the cell of the
# list that brings its registers' mean nearest the aim, among those that keep
# the slew at every pin of the trimmed stage's net within the limit. The aim is the core registers'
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
        set trimmed $stage
        set list $cells
        set from [dict get $row from]
        if {![string match "pin:*" $from] && [llength [lsearch -all -exact [lmap other $rows {dict get $other from}] $from]] == 1
                && [beside_end $rows $from]} {
            set trimmed $from
            set list $pad_cells
        }
        # a partition's driver takes one of the strong cells as well, for finer steps
        set stages [list $trimmed]
        set lists [list $list]
        if {$trimmed ne $stage} {
            lappend stages $stage
            lappend lists [lsearch -all -inline -regexp $cells {buf_(12|16)$|clkbuf_16$}]
        }
        set old [lmap name $stages {[[$block findInst $name] getMaster] getName}]
        set loads [lmap name $stages {
            lmap term [[$block findNet [plan_net $name]] getITerms] {
                if {[$term isOutputSignal]} continue
                get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
            }
        }]
        set loads [concat {*}$loads]
        foreach name $stages { unset_dont_touch [get_cells $name] }
        set best $old
        set best_error [expr {abs($before - $aim)}]
        set choices [lindex $lists 0]
        if {[llength $stages] == 2} {
            set choices [concat {*}[lmap first [lindex $lists 0] { lmap second [lindex $lists 1] { list $first $second } }]]
        }
        foreach choice $choices {
            if {$choice eq $old} continue
            foreach name $stages cell $choice { replace_cell [get_cells $name] $cell }
            estimate_parasitics -global_routing
            set slew [tcl::mathfunc::max {*}[lmap load $loads {pin_slew $load ss}]]
            if {$slew > $max_slew} continue
            set error [expr {abs([end_arrival $block $row $clock $part_lib] - $aim)}]
            if {$error < $best_error} {
                set best $choice
                set best_error $error
            }
        }
        foreach name $stages cell $best { replace_cell [get_cells $name] $cell }
        estimate_parasitics -global_routing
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
