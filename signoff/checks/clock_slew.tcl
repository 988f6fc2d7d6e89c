# slew at every pin of the clock networks of one level, in one mode at one corner
set out $::env(SLEW_OUT)
file mkdir $out

# libraries, netlist and parasitics
foreach library $::env(LIBRARIES) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# constraints, with the clocks through the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# pins that the timer puts on a clock network
set network {}
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    if {![get_property $pin is_port] && [get_property $pin is_hierarchical]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks]} { dict set network [get_full_name $pin] $clocks }
}

# register and macro clock pins
set registers {}
foreach pin [all_registers -clock_pins] { dict set registers [get_full_name $pin] 1 }

# faults of the pin set, by check
set faults {}
proc fault {check name} {
    global faults
    dict lappend faults $check $name
}

# every register clock pin is on a clock network
foreach name [dict keys $registers] {
    if {![dict exists $network $name]} { fault registers_off_network $name }
}

# each clock's network is what the timer reaches from its sources
set totals {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {[get_property $clock is_virtual]} continue
    set mine [dict filter $network script {name clocks} { expr {$clock_name in $clocks} }]
    dict set totals $clock_name [dict size $mine]
    if {![dict size $mine]} { fault clock_without_pins $clock_name }
    set reached {}
    foreach pin [get_fanout -from [get_property $clock sources] -trace_arcs timing] {
        dict set reached [get_full_name $pin] 1
    }
    foreach name [dict keys $mine] {
        if {![dict exists $reached $name]} { fault network_not_reached "$clock_name $name" }
    }
    foreach name [dict keys $reached] {
        if {![dict exists $mine $name]} { fault reached_off_network "$clock_name $name" }
    }
}

# every pin and port of a clock net is on the network
set nets {}
foreach name [dict keys $network] {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        # an output that drives nothing, such as a load cell's on a clock net
        if {[$pin net] eq "NULL"} continue
        set net [$pin net]
    } else {
        set net [get_nets -quiet -of_objects [get_ports $name]]
    }
    if {$net ne ""} { dict set nets [get_full_name $net] $net }
}
dict for {net_name net} $nets {
    set members [concat [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"] [get_ports -quiet -of_objects $net]]
    foreach member $members {
        if {![dict exists $network [get_full_name $member]]} { fault net_pin_off_network "$net_name [get_full_name $member]" }
    }
}

# drivers of clock nets without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} { error "clock_slew: unparsed line of the annotation report: $line" }
    if {[get_pins -quiet $name] ne "" && [$object net] eq "NULL"} continue
    if {[dict exists $network [get_full_name $object]]} { fault bare_clock_net [get_full_name $object] }
}

# the limit of every pin as the timer's slew check applies it
set pin_count [expr {[sta::network_leaf_pin_count] + [llength [get_ports *]]}]
report_check_types -max_slew -verbose -max_count $pin_count -digits 4 > $out/limits.rpt
set limits {}
set checked {}
set current ""
set file [open $out/limits.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^Pin (.+) [\^v]$} $line -> current]} {
        continue
    } elseif {[regexp {^max slew\s+(-?[\d.]+)$} $line -> limit]} {
        if {![dict exists $limits $current] || $limit < [dict get $limits $current]} { dict set limits $current $limit }
    } elseif {[regexp {^slew\s+(-?[\d.]+)$} $line -> slew]} {
        if {![dict exists $checked $current] || $slew > [dict get $checked $current]} { dict set checked $current $slew }
    } elseif {![regexp {^(max slew|-+|Slack\s+\S+ \((MET|VIOLATED)\)|)$} $line]} {
        error "clock_slew: unparsed line of the slew check: $line"
    }
}
close $file

# slew and limit of every pin on a network
set file [open $out/pins.tsv w]
puts $file "pin\tkind\tcell\tclocks\tslew_rise\tslew_fall\tlimit\tchecked_slew"
dict for {name clocks} $network {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
        set kind port
        set cell -
    } else {
        set instance [get_cells -of_objects $pin]
        set cell [get_property $instance ref_name]
        if {[dict exists $registers $name] && [get_property $instance is_memory]} {
            set kind memory
        } elseif {[dict exists $registers $name] && [get_property $instance is_macro]} {
            set kind block
        } elseif {[dict exists $registers $name]} {
            set kind register
        } elseif {[get_property $instance is_clock_gate]} {
            set kind clock_gate
        } elseif {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
            set kind buffer
        } else {
            set kind other
        }
    }
    set row [list $name $kind $cell [join $clocks ,] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    foreach table [list $limits $checked] {
        lappend row [expr {[dict exists $table $name] ? [dict get $table $name] : ""}]
    }
    puts $file [join $row \t]
}
close $file

# the session and the faults of its pin set
set file [open $out/summary.tsv w]
puts $file "item\tcount\texample"
foreach key {LEVEL MODE CORNER NETLIST SPEF SDC} { puts $file "[string tolower $key]\t\t$::env($key)" }
dict for {clock_name count} $totals { puts $file "clock\t$count\t$clock_name" }
puts $file "register_clock_pins\t[dict size $registers]\t"
puts $file "clock_nets\t[dict size $nets]\t"
foreach check {registers_off_network clock_without_pins network_not_reached reached_off_network net_pin_off_network
        bare_clock_net} {
    set names [expr {[dict exists $faults $check] ? [dict get $faults $check] : {}}]
    puts $file "$check\t[llength $names]\t[lindex $names 0]"
}
close $file
