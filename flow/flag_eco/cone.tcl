source [file dirname [info script]]/../eco/cone.tcl

# At the core level the outputs of the partitions and the tables bound a cone
# as a register's do, since their logic lies outside this level's netlist. In
# the new netlist so do the cells that the RTL instantiates by name (the reset
# bypasses), which the layout holds under the same name.
set ::named_cells_bound 0
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock]
        || ($::named_cells_bound && ![regexp {^_[0-9]+_$} [$inst getName]])}
}

# source register of each instance in a register record of synthesis, or the
# other way round
proc register_sources {record {by instance}} {
    set file [open $record]
    set found {}
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign [split $line "\t"] source fate instance
        if {$fate ne "kept"} continue
        if {$by eq "instance"} { dict set found $instance $source } else { dict set found $source $instance }
    }
    close $file
    return $found
}

# the clock port behind a register's clock pin through buffers and inverters, with
# the clock gate on the way if there is one
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gate ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} { return [list [[lindex $ports 0] getName] $gate] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input ne "NULL"} {
            if {$gate eq ""} { set gate [$cell getName] }
        } else {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [list "" $gate]
}
