# switching window, clock pin and power of every instance and capacitance of
# every net of one level, at the corner of the given libraries and extraction
foreach lib $::env(DECAP_LIBS) { read_liberty $lib }
read_verilog $::env(DECAP_NETLIST)
link_design $::env(DECAP_TOP)
read_spef $::env(DECAP_SPEF)

# constraints of the functional mode, without the derates, so that each window
# is the spread of its arrivals at the corner and nothing more
read_sdc $::env(DECAP_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# workload activity of the sign-off run, by pin and input port; its names join
# the hierarchy with dots and carry no escapes
set activity [dict create]
set file [open $::env(DECAP_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$} $line -> name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
    }
}
close $file
if {![dict size $activity]} { error "$::env(DECAP_ACTIVITY): no activity" }

proc activity_key {object} { string map {\\ {} / .} [get_full_name $object] }

set annotated 0
foreach pin [get_pins -hierarchical *] {
    set key [activity_key $pin]
    if {![dict exists $activity $key]} continue
    lassign [dict get $activity $key] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
}
foreach port [get_ports *] {
    set key [activity_key $port]
    if {![dict exists $activity $key]} continue
    lassign [dict get $activity $key] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
}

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

proc first_or_none {values} { expr {$values eq "" ? "-" : [tcl::mathfunc::min {*}$values]} }

# instances
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

set table [open $::env(DECAP_WINDOWS) w]
puts $table [join {instance cell kind rise_early rise_late fall_early fall_late clock_rise clock_fall
    clock_pin clock_slew_rise clock_slew_fall} \t]
set power [open $::env(DECAP_POWER) w]
puts $power [join {instance cell internal_w switching_w leakage_w} \t]
set scene [sta::cmd_scene]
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

    # a register's clock pin, whose energy at each edge the Liberty view gives
    set clock_pin -
    set slews {- -}
    if {$kind eq "register" && [llength $clock_pins] == 1} {
        set pin [lindex $clock_pins 0]
        set clock_pin [get_property $pin lib_pin_name]
        set slews [list [first_or_none [edge_times $pin slew_max_rise]] [first_or_none [edge_times $pin slew_max_fall]]]
    }
    puts $table [join [list $name [get_property $cell ref_name] $kind {*}[window $outputs rise] \
        {*}[window $outputs fall] [first_or_none [edge_times $clock_pins arrival_max_rise]] \
        [first_or_none [edge_times $clock_pins arrival_max_fall]] $clock_pin {*}$slews] \t]
    puts $power [join [list [string map {\\ {}} $name] [get_property $cell ref_name] \
        {*}[lrange [sta::instance_power $cell $scene] 0 2]] \t]
}
close $table
close $power

# nets: wire and pin capacitance, and the pin or port that drives each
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
puts "decap windows: [llength [get_cells *]] instances, [llength [get_nets *]] nets, $annotated pins and ports with activity"

if {[info exists ::env(DECAP_GROUPS)]} { source $::env(DECAP_GROUPS) }
