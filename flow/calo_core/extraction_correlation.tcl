set scripts [file dirname [info script]]
source $scripts/clocks.tcl
set corner $::env(CORNER)

# inputs
set inputs [list $::env(LAYOUT) $::env(SPEF) $::env(SDC) {*}$::env(LIBRARIES)]
if {$::env(PART_LIB) ne ""} { lappend inputs $::env(PART_LIB) }
foreach path $inputs {
    if {![file isfile $path] || [file size $path] == 0} { error "extraction correlation: missing input $path" }
}

# routed layout at one corner with the parasitics under test
source /opt/signoff/sdc.tcl
define_corners $corner
foreach library $::env(LIBRARIES) { read_liberty -corner $corner $library }
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $::env(CORRELATION_TABLE) w]
proc record {args} {
    global file
    puts $file [join $args \t]
}
record session $corner $::env(LAYOUT) $::env(SPEF) $::env(SDC)

# largest delay of the arcs that end at a pin, over rise and fall and early and late
proc arc_delay {pin kind} {
    set worst ""
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {([$edge role] eq "wire") != ($kind eq "wire")} continue
            foreach arc [$edge timing_arcs] {
                foreach value [$edge arc_delay_strings $arc 0 6] {
                    if {[string is double -strict $value] && ($worst eq "" || $value > $worst)} { set worst $value }
                }
            }
        }
        $edges finish
    }
    return $worst
}

proc worst_slew {pins} {
    set worst ""
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && ($worst eq "" || $slew > $worst)} { set worst $slew }
    }
    return $worst
}

proc or_dash {value} {
    expr {$value eq "" ? "-" : [format %.6f $value]}
}

# every net but the supplies: its routed length, the worst slew on its pins, the delay of
# its driving cell and of its wire to the latest load
foreach net [get_nets *] {
    set name [get_full_name $net]
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} continue
    set wire [$db_net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set pins [get_pins -quiet -of_objects $net]
    set drivers [lmap pin $pins { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }]
    set loads [lmap pin $pins { expr {[get_property $pin direction] eq "input" ? $pin : [continue]} }]
    if {[llength $drivers] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} continue
    set kind signal
    foreach pin [concat $drivers $loads] {
        if {[sta::is_clock $pin]} { set kind clock; break }
    }
    set cell_delay ""
    if {[llength $drivers] == 1} { set cell_delay [arc_delay [lindex $drivers 0] cell] }
    set wire_delay ""
    foreach pin $loads {
        set delay [arc_delay $pin wire]
        if {$delay ne "" && ($wire_delay eq "" || $delay > $wire_delay)} { set wire_delay $delay }
    }
    record net $name $kind [format %.3f $length] [llength $loads] [or_dash [worst_slew [concat $drivers $loads]]] \
        [or_dash $cell_delay] [or_dash $wire_delay]
}

# the worst slew against its limit
with_output_to_variable text { report_check_types -max_slew -digits 6 }
if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $text -> pin limit slew slack]} {
    error "extraction correlation: no slew limit found"
}
record slew_limit $limit $pin $slew $slack

# setup and hold
record setup [format %.6f [worst_slack -max]] [format %.6f [total_negative_slack -max]]
record hold [format %.6f [worst_slack -min]] [format %.6f [total_negative_slack -min]]

# drivers left without parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "extraction correlation: no count of unannotated drivers"
}
record unannotated $unannotated

# partition clock pins against the core registers' mean
set registers [register_latency clk $corner]
record registers clk [format %.6f $registers]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PART_MASTER)} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![sta::is_clock $pin]} continue
        set arrival [pin_latency $pin clk $corner]
        set total [expr {$::env(PART_LIB) eq "" ? "-" : [format %.6f [clock_pin_latency $pin clk $corner $::env(PART_LIB)]]}]
        record partition [get_full_name $pin] [format %.6f $arrival] [format %.6f [expr {$registers - $arrival}]] $total
    }
}
close $file
