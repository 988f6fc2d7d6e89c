# flat timing of one mode at one corner, with the partition's netlist and
# parasitics in each of its placements
set out $::env(FLAT_OUT)
file mkdir $out

# libraries and netlists
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(CORE_NETLIST)
read_verilog $::env(PART_NETLIST)
link_design calo_core
set parts [lsort [lmap cell [get_cells -filter "ref_name == ecal_part" *] { get_full_name $cell }]]
if {[llength $parts] != 4} { error "flat_timing: [llength $parts] partition instances, not 4" }

# parasitics
read_spef $::env(CORE_SPEF)
foreach part $parts { read_spef -path $part $::env(PART_SPEF) }

# constraints of the core level
set ::clock_tree_built $::env(PROPAGATED)
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} { set_propagated_clock [all_clocks] }

# loaded nets without parasitics; unread nets and the constants of tie cells are left out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach name [split $annotation \n] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] eq ""} {
        continue
    } else {
        set net [get_nets -of_objects $driver]
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
    if {[llength $loads] > 0} {
        incr bare
        puts "no parasitics on the net of $name"
    }
}

# figures of the session
set summary [open $out/summary.tsv w]
puts $summary "setup_wns\t[worst_slack -max]"
puts $summary "setup_tns\t[total_negative_slack -max]"
puts $summary "hold_wns\t[worst_slack -min]"
puts $summary "hold_tns\t[total_negative_slack -min]"
puts $summary "bare_nets\t$bare"

# register clock pins, without the memories and clock gates, which no tree ends at
set registers {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    dict set registers [get_full_name $cell] $pin
}

# latency of each register's rising edge from its clock's source, early and late
set edges {}
foreach clock [all_clocks] {
    with_output_to_variable text { report_arrival -digits 6 [get_property $clock sources] }
    regexp {\(\S+ \^\) r (-?\d[\d.]*):} $text -> rise
    dict set edges [get_name $clock] $rise
}
set file [open $out/latency.tsv w]
puts $file "pin\tclock\tearly\tlate"
dict for {cell pin} $registers {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $text] {
        set rise [dict get $edges $clock]
        puts $file "[get_full_name $pin]\t$clock\t[expr {$early - $rise}]\t[expr {$late - $rise}]"
    }
}
close $file

# early and late times of every clock edge at a pin, from report_arrival or
# report_required, with the clocks they belong to; a time of no clock stops the run
proc pin_times {command pin} {
    with_output_to_variable text { $command -digits 6 $pin }
    set early {}
    set late {}
    set clocks {}
    foreach line [split [string trim $text] "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^[rf] } $line]} {
            if {[regexp {[0-9]} $line]} { error "flat_timing: [get_full_name $pin] has a time of no clock ($line)" }
            continue
        }
        if {![regexp {^\((\S+) [\^v]\)((?: [rf] (?:-?[0-9.]+|---):(?:-?[0-9.]+|---))+)$} $line -> clock figures]} {
            error "flat_timing: [get_full_name $pin] has an unparsed line ($line)"
        }
        if {$clock ni $clocks} { lappend clocks $clock }
        foreach {-> min max} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $figures] {
            lappend early $min
            lappend late $max
        }
    }
    list $early $late $clocks
}

# the partitions' pins: arrival at the loads inside for inputs, required time at
# the driver inside for outputs, so that all wire outside counts as outside
set file [open $out/ports.tsv w]
puts $file "instance\tport\tdirection\tarrival_max\tarrival_min\trequired_max\trequired_min\tclocks"
foreach part $parts {
    foreach pin [get_pins $part/*] {
        set port [string range [get_full_name $pin] [string length $part/] end]
        set direction [get_property $pin direction]
        set side [expr {$direction eq "input" ? "input" : "output"}]
        set leaves [get_pins -quiet -of_objects [get_nets -quiet $part/$port] \
            -filter "direction == $side && is_hierarchical == 0"]
        set early {}
        set late {}
        set required_early {}
        set required_late {}
        set clocks {}
        foreach leaf $leaves {
            lassign [pin_times report_arrival $leaf] times_early times_late names
            lappend early {*}$times_early
            lappend late {*}$times_late
            lappend clocks {*}$names
            if {$side eq "output"} {
                lassign [pin_times report_required $leaf] times_early times_late names
                lappend required_early {*}$times_early
                lappend required_late {*}$times_late
                lappend clocks {*}$names
            }
        }
        set row [list $part $port $direction]
        foreach {times pick} [list $late max $early min $required_late min $required_early max] {
            lappend row [expr {[llength $times] ? [tcl::mathfunc::$pick {*}$times] : ""}]
        }
        lappend row [join [lsort -unique $clocks] ,]
        puts $file [join $row \t]
    }
}
close $file

# every endpoint's worst path across a partition's edge, with the registers at both ends
set boundary [get_pins [lmap part $parts { string cat $part /* }]]
set file [open $out/paths.tsv w]
puts $file "check\tstart\tlaunch_clock_pin\tend\tcapture_clock_pin\tslack"
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        set start [get_property $end startpoint]
        set launch "-"
        if {![catch { get_full_name [get_cells -of_objects $start] } cell] && [dict exists $registers $cell]} {
            set launch [get_full_name [dict get $registers $cell]]
        }
        set capture [get_property $end endpoint_clock_pin]
        set capture [expr {$capture eq "" ? "-" : [get_full_name $capture]}]
        puts $file [join [list $check [get_full_name $start] $launch [get_full_name [get_property $end endpoint]] $capture \
            [get_property $end slack]] \t]
    }
}
close $file

# worst paths across each partition's edge
foreach part $parts {
    set pins [get_pins $part/*]
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1]
        set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
        puts $summary "${check}_wns_$part\t$slack"
    }
    report_checks -through $pins -path_delay max -format full_clock_expanded -digits 3 >> $out/boundary_setup.rpt
    report_checks -through $pins -path_delay min -format full_clock_expanded -digits 3 >> $out/boundary_hold.rpt
}
close $summary
