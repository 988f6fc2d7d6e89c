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
# left them up to 0.28 ns early on global routes. A pin that is early by more
# than the tolerance on global routes gets the delay stage whose own delay, on
# placement estimates, comes nearest to what it lacks without passing it by more
# than the tolerance. A partition set late eats into the early budget of its
# inputs, which keeps about 0.1 ns.
proc balance_partitions_on_routes {block dbu target tolerance cells liberty} {
    set short {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(PART_MASTER)"] -filter "name == clk"] {
        set lack [expr {$target - [clock_pin_latency $pin clk ss $liberty]}]
        puts [format "clocks: %s %.3f ns early on global routes" [get_full_name $pin] $lack]
        if {$lack > $tolerance} { dict set short [get_full_name $pin] $lack }
    }
    if {![dict size $short]} return
    estimate_parasitics -placement
    dict for {pin_name lack} $short {
        set pin [get_pins $pin_name]
        set name [string map {. _ / _} $pin_name]
        set box [[$block findITerm $pin_name] getBBox]
        set at [list [expr {double([$box xMin]) / $dbu - 10}] [expr {double([$box yMin]) / $dbu}]]
        set base [clock_pin_latency $pin clk ss $liberty]
        set best ""
        set best_gap $lack
        foreach cell $cells {
            set placed [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $at \
                -buffer_name ${name}_route_delay -net_name ${name}_route_delayed]
            estimate_parasitics -placement
            set added [expr {[clock_pin_latency $pin clk ss $liberty] - $base}]
            remove_buffers [list $placed]
            estimate_parasitics -placement
            if {$added <= $lack + $tolerance && abs($lack - $added) < $best_gap} {
                set best $cell
                set best_gap [expr {abs($lack - $added)}]
                set best_added $added
            }
        }
        if {$best eq ""} {
            puts [format "clocks: %s keeps its place, no stage comes nearer than %.3f ns" $pin_name $lack]
            continue
        }
        insert_buffer -buffer_cell $best -load_pins [list $pin] -location $at \
            -buffer_name ${name}_route_delay -net_name ${name}_route_delayed
        puts [format "clocks: %s gets %s, %.3f ns for %.3f ns" $pin_name $best $best_added $lack]
    }
    estimate_parasitics -global_routing
}
