# switching window of every instance and capacitance of every net of one level,
# at the typical corner on the routed netlist and its extracted wires
foreach lib $::env(DECAP_LIBS) { read_liberty $lib }
read_verilog $::env(DECAP_NETLIST)
link_design $::env(DECAP_TOP)
read_spef $::env(DECAP_SPEF)

# constraints of the functional mode, without the derates, so that each window
# is the typical spread of its arrivals and nothing more
read_sdc $::env(DECAP_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

proc finite {value} { expr {$value ne "" && ![string match *INF* $value]} }

proc edge_times {pins property} {
    set times {}
    foreach pin $pins {
        set value [get_property $pin $property]
        if {[finite $value]} { lappend times $value }
    }
    return $times
}

proc window {pins edge} {
    set early [edge_times $pins arrival_min_$edge]
    set late [edge_times $pins arrival_max_$edge]
    if {$early eq "" || $late eq ""} { return {- -} }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# instances
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

set table [open $::env(DECAP_WINDOWS) w]
puts $table "instance\tcell\tkind\trise_early\trise_late\tfall_early\tfall_late\tclock_rise\tclock_fall"
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set clock_pins {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [llength [get_property $pin clocks]]} { lappend clock_pins $pin }
    }
    set carries_clock 0
    foreach pin $outputs {
        if {[llength [get_property $pin clocks]]} { set carries_clock 1 }
    }
    if {![string match sky130_fd_sc_hd__* [get_property $cell ref_name]]} {
        set kind block
    } elseif {$carries_clock} {
        set kind clock
    } elseif {[dict exists $registers $name]} {
        set kind register
    } elseif {[llength $outputs]} {
        set kind logic
    } else {
        set kind none
    }
    set clock_rise [edge_times $clock_pins arrival_max_rise]
    set clock_fall [edge_times $clock_pins arrival_max_fall]
    set clock_rise [expr {$clock_rise eq "" ? "-" : [tcl::mathfunc::min {*}$clock_rise]}]
    set clock_fall [expr {$clock_fall eq "" ? "-" : [tcl::mathfunc::min {*}$clock_fall]}]
    puts $table [join [list $name [get_property $cell ref_name] $kind {*}[window $outputs rise] \
        {*}[window $outputs fall] $clock_rise $clock_fall] \t]
}
close $table

# nets: wire and pin capacitance, and the pin or port that drives each
set scene [sta::cmd_scene]
set table [open $::env(DECAP_NETS) w]
puts $table "net\tdriver\twire_f\tpins_f"
foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$drivers eq ""} { set drivers [get_ports -quiet -of_objects $net -filter "direction == input"] }
    set driver [expr {[llength $drivers] == 1 ? [get_full_name [lindex $drivers 0]] : "-"}]
    puts $table [join [list [get_full_name $net] $driver [$net wire_capacitance $scene max] \
        [$net pin_capacitance $scene max]] \t]
}
close $table
puts "decap windows: [llength [get_cells *]] instances, [llength [get_nets *]] nets"

if {[info exists ::env(DECAP_GROUPS)]} { source $::env(DECAP_GROUPS) }
