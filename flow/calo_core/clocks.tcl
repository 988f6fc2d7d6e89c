# clock balancing of the core level after the tree is built

# mean latency of a clock's registers at one corner, as the port budgets count it
proc register_latency {clock corner} {
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $corner]} { error "register_latency: $clock has no registers at $corner" }
    set times [dict values [dict get $found $corner]]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# rising arrival at a pin, midway between early and late
proc pin_latency {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "pin_latency: no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# clock tree delay inside a hardened block for a rising edge of the given slew,
# midway between the early and late tables of its Liberty view
proc internal_latency {liberty pin_name slew} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} { error "internal_latency: no pin $pin_name in $liberty" }
    set end [string first "    pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set times {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $body -> template values]} { return 0.0 }
        set values [split $values ,]
        if {$template eq "scalar"} {
            lappend times [lindex $values 0]
            continue
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*?index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} { error "internal_latency: no template $template in $liberty" }
        set index [split $index ,]
        set at [expr {[llength $index] - 2}]
        for {set i 0} {$i < [llength $index] - 1} {incr i} {
            if {$slew <= [lindex $index [expr {$i + 1}]]} { set at $i; break }
        }
        set x0 [lindex $index $at]
        set x1 [lindex $index [expr {$at + 1}]]
        set y0 [lindex $values $at]
        set y1 [lindex $values [expr {$at + 1}]]
        lappend times [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

# rising slew at a pin, the larger of early and late
proc pin_slew {pin corner} {
    with_output_to_variable text { report_slews -scene $corner -digits 6 $pin }
    if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} { error "pin_slew: no rising slew at [get_full_name $pin]" }
    expr {max($early, $late)}
}

# clock tree delay inside a hardened block behind one of its clock pins
proc block_latency {pin corner liberty} {
    internal_latency $liberty [get_property $pin lib_pin_name] [pin_slew $pin $corner]
}

# latency of a clock pin with what lies behind it, a hardened block's own tree
# as its view gives it, or nothing
proc clock_pin_latency {pin clock corner {liberty ""}} {
    set latency [pin_latency $pin $clock $corner]
    if {$liberty ne ""} { set latency [expr {$latency + [block_latency $pin $corner $liberty]}] }
    return $latency
}

# Delay stages in front of the given pins until the latency that the measure
# command returns at the slow corner meets the target within the tolerance. Each
# stage takes the slowest cell that does not overshoot; the cells are given from
# fast to slow. The pins arrive late by less than one stage of the fastest cell.
proc delay_to_target {name pins measure target tolerance cells location} {
    set stages 0
    while {[set short [expr {$target - [{*}$measure]}]] > $tolerance} {
        set placed ""
        foreach cell [lreverse $cells] {
            if {$placed eq ""} {
                set placed [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                    -buffer_name ${name}_delay -net_name ${name}_delayed]
            } else {
                replace_cell $placed $cell
            }
            estimate_parasitics -placement
            if {[expr {$target - [{*}$measure]}] > -$tolerance} break
        }
        if {[expr {$target - [{*}$measure]}] < -$tolerance} {
            remove_buffers [list $placed]
            estimate_parasitics -placement
            break
        }
        incr stages
    }
    puts [format "clocks: %s %d delay stages, %.3f ns against %.3f at the slow corner" $name $stages [{*}$measure] $target]
}

# The routed tree reaches the core registers later than the placement estimate
# that the tree stage balances on, and the partitions' pins hardly so, which
# left them up to 0.28 ns early on global routes; in another placement they came
# 0.03 ns late. The extracted wires then set the pins another 0.05 to 0.09 ns
# later against the registers than global routes do. The flat timing's input
# delays count from the mean clock of all registers, most of them inside the
# partitions, so a partition later than the others eats into the early budget
# of its inputs, which keeps about 0.1 ns, while an early one only spends late
# budgets that keep 0.4 ns and more. So every pin is aimed the lead ahead of the
# core registers' mean on global routes, as near as a change can set it without
# passing it: a delay stage of one of the given cells in front of the pin, or a
# feed of one of them from a net up to three levels up the pin's branch. Each
# change is judged by what it changes in the latency on placement estimates,
# against the latency on global routes before it.
proc balance_partitions_on_routes {block dbu target lead tolerance cells liberty} {
    set aim [expr {$target - $lead}]
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(PART_MASTER)"] -filter "name == clk"]
    set lacks {}
    foreach pin $pins {
        dict set lacks [get_full_name $pin] [expr {$aim - [clock_pin_latency $pin clk ss $liberty]}]
    }
    estimate_parasitics -placement
    dict for {pin_name lack} $lacks {
        set pin [get_pins $pin_name]
        set name [string map {. _ / _} $pin_name]
        set base [clock_pin_latency $pin clk ss $liberty]
        set box [[$block findITerm $pin_name] getBBox]
        set x [expr {[$box xMin] - round(10 * $dbu)}]
        set y [$box yMin]

        # every change that does not pass the aim, the nearest kept
        set best [list 0 "" ""]
        set best_left [expr {$lack >= 0 ? $lack : "inf"}]
        foreach cell $cells {
            for {set level 0} {$level <= 3} {incr level} {
                if {![apply_feed $block $pin_name $level $cell $x $y $name]} break
                estimate_parasitics -placement
                set change [expr {[clock_pin_latency $pin clk ss $liberty] - $base}]
                undo_feed $block $pin_name
                set left [expr {$lack - $change}]
                if {$left >= 0 && $left < $best_left} {
                    set best [list $level $cell $change]
                    set best_left $left
                }
            }
        }
        estimate_parasitics -placement
        lassign $best level cell change
        if {$cell eq ""} {
            puts [format "clocks: %s %.3f ns early beyond the lead of %.3f ns on global routes, kept" $pin_name $lack $lead]
            continue
        }
        apply_feed $block $pin_name $level $cell $x $y $name
        prune_unloaded [set ::feed_old_net]
        estimate_parasitics -placement
        puts [format "clocks: %s %.3f ns early beyond the lead of %.3f ns on global routes, %s %s, %+.3f ns" \
            $pin_name $lack $lead [expr {$level ? "fed $level levels up by" : "delayed by"}] $cell $change]
    }
    estimate_parasitics -global_routing
}

# driver of a net, or "" where a port drives it
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# first signal input of an instance, or ""
proc signal_input {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return ""
}

# Puts one buffer of the cell beside a pin, fed from the pin's own net (level 0)
# or from the net that many buffers up its branch; 0 where the branch is shorter.
proc apply_feed {block pin_name level cell x y name} {
    set iterm [$block findITerm $pin_name]
    set source [$iterm getNet]
    for {set step 0} {$step < $level} {incr step} {
        set driver [net_driver $source]
        if {$driver eq ""} { return 0 }
        set source [signal_input [$driver getInst]]
        if {$source eq ""} { return 0 }
    }
    set ::feed_old_net [$iterm getNet]
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_balance]
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    set fed [odb::dbNet_create $block ${name}_balanced]
    $fed setSigType CLOCK
    $iterm disconnect
    foreach term [$feed getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "SIGNAL"} { $term connect $source }
        if {[$term isOutputSignal]} { $term connect $fed }
    }
    $iterm connect $fed
    return 1
}

# takes back the last apply_feed of a pin
proc undo_feed {block pin_name} {
    set iterm [$block findITerm $pin_name]
    set fed [$iterm getNet]
    set feed [[net_driver $fed] getInst]
    $iterm disconnect
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $fed
    $iterm connect $::feed_old_net
}

# removes the buffers that drive nothing, up the branch
proc prune_unloaded {net} {
    while {[llength [$net getITerms]] == 1} {
        set driver [net_driver $net]
        if {$driver eq ""} return
        set inst [$driver getInst]
        set input [signal_input $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input eq ""} return
        set net $input
    }
}
