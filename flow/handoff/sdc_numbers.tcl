set out $::env(SDC_OUT)
set step $::env(SDC_STEP)

# corner libraries, routed layout and parasitics
foreach lib $::env(SDC_LIBS) { read_liberty $lib }
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# The project's constraints take their clock references from the sign-off
# command's SDC procedures, which measure the built tree. The stand-alone file
# must time the same with none of them loaded.
if {$step eq "numbers"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_IN)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(SDC_IN)
    if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""
        || [info commands mean_clock_arrival] ne ""} {
        error "sdc_numbers: $::env(SDC_IN) loads the sign-off command's SDC procedures"
    }
}

# worst setup and hold slack of every port, with and without the removal of
# common clock path pessimism
set rows {}
foreach port [get_ports *] { dict set rows [get_full_name $port] [list [get_property $port direction]] }
foreach crpr {1 0} {
    set ::sta_crpr_enabled $crpr
    foreach port [get_ports *] {
        dict lappend rows [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
    }
}
set ::sta_crpr_enabled 1
set table [open $out.$step.tsv w]
puts $table "port\tdirection\tsetup\thold\tsetup_without_crpr\thold_without_crpr"
dict for {name values} $rows { puts $table [join [list $name {*}$values] \t] }
close $table

if {$step eq "numbers"} {
    # the constraints as the timer holds them, every object by name
    write_sdc -digits 6 $out.written.sdc
    set file [open $out.written.sdc]
    set lines [split [read $file] \n]
    close $file

    # rising edge of each clock, at 0 unless a waveform gives it
    set edges {}
    foreach line $lines {
        if {![regexp {^create_clock -name (\S+) } $line -> clock]} continue
        if {![regexp {\-waveform \{(-?[0-9.]+) } $line -> edge]} { set edge 0.0 }
        dict set edges $clock $edge
    }

    # early and late arrival of the rising edge at each reference pin, from the clock's edge
    set arrivals {}
    foreach line $lines {
        if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> name]} continue
        if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock]} { error "sdc_numbers: no clock in: $line" }
        if {[dict exists $arrivals $clock $name]} continue
        set pins [get_pins -quiet $name]
        if {[llength $pins] != 1} { error "sdc_numbers: reference $name matches [llength $pins] pins" }
        with_output_to_variable text { report_arrival -digits 6 $pins }
        if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            error "sdc_numbers: no rising arrival of $clock at $name"
        }
        dict set arrivals $clock $name [list [expr {$early - [dict get $edges $clock]}] [expr {$late - [dict get $edges $clock]}] \
            [mean_clock_arrival $clock]]
    }
    if {![dict size $arrivals]} { error "sdc_numbers: $::env(SDC_IN) counts no delay from a register" }

    set table [open $out.arrivals.tsv w]
    puts $table "clock\treference_pin\tearly\tlate\tmean"
    dict for {clock pins} $arrivals {
        dict for {name times} $pins { puts $table [join [list $clock $name {*}$times] \t] }
    }
    close $table

    # An input delay adds the reference's late arrival to its late budget and the
    # early arrival to its early budget. An output delay subtracts the early
    # arrival from its late budget and the late arrival from its early budget.
    set text [list "# $::env(SDC_NOTE)"]
    dict for {clock pins} $arrivals {
        dict for {name times} $pins {
            lappend text [format "# %s reaches %s at %.6f ns early and %.6f ns late, against a mean of %.6f ns" \
                $clock $name {*}$times]
        }
    }
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (\[get_ports .*)$} \
                $line -> command budget options name ports]} {
            if {[string first -reference_pin $line] >= 0} { error "sdc_numbers: unparsed: $line" }
            lappend text $line
            continue
        }
        regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock
        lassign [dict get $arrivals $clock $name] early late
        set input [expr {$command eq "set_input_delay"}]
        set sides {}
        foreach side {max min} { if {[regexp "(^| )-${side}( |\$)" $options]} { lappend sides $side } }
        if {![llength $sides]} {
            set sides {max min}
            set options "$options -SIDE"
        }
        foreach side $sides {
            set arrival [expr {($side eq "max") == $input ? $late : $early}]
            set value [expr {$input ? $budget + $arrival : $budget - $arrival}]
            lappend text [format "%s %.6f %s %s" $command $value [string map [list -SIDE -$side] $options] $ports]
        }
    }
    set file [open $out.sdc w]
    puts $file [join $text \n]
    close $file
}
