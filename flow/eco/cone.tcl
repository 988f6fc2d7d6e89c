# fan-in cones by odb, shared by the netlist and the layout side of the ECO

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_port {net} {
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { return $port }
    }
    return NULL
}

proc is_register {inst} {
    [$inst getMaster] isSequential
}

# combinational cells behind the given input pins, back to registers and input
# ports: returns the cells and the boundary as {net kind name pin}
proc fanin_cone {iterms} {
    set cells {}
    set seen {}
    set boundary {}
    set pending $iterms
    while {[llength $pending] > 0} {
        set iterm [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "fanin_cone: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open" }
        if {[dict exists $seen net:[$net getName]]} continue
        dict set seen net:[$net getName] 1

        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set port [net_port $net]
            if {$port eq "NULL"} { error "fanin_cone: net [$net getName] has no driver" }
            lappend boundary [list [$net getName] port [$port getName] {}]
            continue
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            lappend boundary [list [$net getName] register [$inst getName] [[$driver getMTerm] getName]]
            continue
        }
        if {[dict exists $seen cell:[$inst getName]]} continue
        dict set seen cell:[$inst getName] 1
        lappend cells $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending $input }
        }
    }
    list $cells $boundary
}

# the part of a cone that feeds nothing else: a cell goes when every load of its
# outputs is one of the given pins or a cell that goes
proc exclusive_cone {cells ends} {
    set members {}
    foreach inst $cells { dict set members [$inst getName] $inst }
    set ending {}
    foreach iterm $ends { dict set ending "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1 }

    set own {}
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name inst} $members {
            if {[dict exists $own $name]} continue
            set alone 1
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set net [$output getNet]
                if {[llength [$net getBTerms]] > 0} { set alone 0 }
                foreach load [$net getITerms] {
                    if {$load eq $output} continue
                    set load_name [[$load getInst] getName]
                    if {![dict exists $own $load_name]
                        && ![dict exists $ending "$load_name/[[$load getMTerm] getName]"]} { set alone 0 }
                }
            }
            if {$alone} {
                dict set own $name $inst
                set changed 1
            }
        }
    }
    dict values $own
}

# register instances from the names of their source registers, by the
# register record of synthesis
proc register_instances {record sources} {
    set file [open $record]
    set instances {}
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign [split $line "\t"] source fate instance
        if {$source in $sources && $fate eq "kept"} { dict set instances $source $instance }
    }
    close $file
    foreach source $sources {
        if {![dict exists $instances $source]} { error "register_instances: no register $source in $record" }
    }
    dict values $instances
}

# cells that no functional output depends on: everything not reached backwards
# from the output ports but the scan outputs, through every pin but the scan data inputs
proc dead_cells {block scan_out_pattern} {
    set live {}
    set pending {}
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || [string match $scan_out_pattern [$port getName]]} continue
        if {[$port getNet] ne "NULL"} { lappend pending [$port getNet] }
    }
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $live [$inst getName]]} continue
        dict set live [$inst getName] 1
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[[$input getMTerm] getName] eq "SCD"} continue
            lappend pending [$input getNet]
        }
    }
    set dead {}
    foreach inst [$block getInsts] {
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { incr outputs }
        }
        if {$outputs == 0} continue
        if {![dict exists $live [$inst getName]]} { lappend dead [$inst getName] }
    }
    return $dead
}
