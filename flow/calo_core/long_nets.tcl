# repeaters on the core level's long nets, at a fixed cell and spacing

proc long_net_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc long_net_pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A point that falls on a block, the notch or outside the core is moved to the
# nearest place beside it, so that legalization does not carry the repeater far.
# Off a block it moves only east or west: the channels between the partitions
# are left to the wires that run along them.
proc long_net_free_point {point keepouts core} {
    lassign $point x y
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach box $keepouts {
            lassign $box x1 y1 x2 y2 block
            if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
            set sides [list [expr {$x - $x1}] left [expr {$x2 - $x}] right]
            if {!$block} { lappend sides [expr {$y - $y1}] bottom [expr {$y2 - $y}] top }
            switch [lindex [lsort -integer -stride 2 -index 0 $sides] 1] {
                left { set x $x1 }
                right { set x $x2 }
                bottom { set y $y1 }
                top { set y $y2 }
            }
            set moved 1
        }
        lassign $core cx1 cy1 cx2 cy2
        set x [expr {min(max($x, $cx1), $cx2)}]
        set y [expr {min(max($y, $cy1), $cy2)}]
        if {!$moved} break
    }
    list $x $y
}

# the place beside a block's pin, outside its halo
proc long_net_pin_side {iterm gap} {
    lassign [long_net_pin_point $iterm] x y
    set outline [[$iterm getInst] getBBox]
    set sides [list [expr {$y - [$outline yMin]}] bottom [expr {[$outline yMax] - $y}] top \
        [expr {$x - [$outline xMin]}] left [expr {[$outline xMax] - $x}] right]
    switch [lindex [lsort -integer -stride 2 -index 0 $sides] 1] {
        bottom { set y [expr {[$outline yMin] - $gap}] }
        top { set y [expr {[$outline yMax] + $gap}] }
        left { set x [expr {[$outline xMin] - $gap}] }
        right { set x [expr {[$outline xMax] + $gap}] }
    }
    list $x $y
}

# A kept load, such as a port buffer, is let go for the insertion and kept again.
proc long_net_insert {cell loads point dbu name} {
    set pins [lmap iterm $loads { sta::db_to_sta_pin $iterm }]
    set held [lmap iterm $loads { if {![[$iterm getInst] isDoNotTouch]} continue; $iterm getInst }]
    foreach inst $held { $inst setDoNotTouch 0 }
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net]
    foreach held_inst $held { $held_inst setDoNotTouch 1 }
    return [[ord::get_db_block] findInst [get_full_name $inst]]
}

# Every signal net whose farthest load lies more than the spacing from its
# driver gets a chain of repeaters, the first next to the driver and the rest
# evenly spaced at most the spacing apart. Loads within the spacing of the
# driver stay on its net, and farther ones are grouped, a quarter of the
# spacing across, each group with its own chain to its centre. A block pin at
# the far end takes the last wire directly, since repeaters beside the
# partitions' inputs crowded the east margin and the channels past their
# tracks. Every partition output gets a repeater beside its pin unless all its
# loads lie within the direct span (across a channel, or to a port buffer at
# the edge). Nets of more loads than the limit are left to repair_design.
proc repeat_long_nets {cell spacing max_loads direct_span halo report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "repeat_long_nets: no cell $cell" }
    set reach [expr {round($spacing * $dbu)}]
    set direct [expr {round($direct_span * $dbu)}]
    set gap [expr {round(($halo + 2) * $dbu)}]
    set box [$block getCoreArea]
    set core [list [$box xMin] [$box yMin] [expr {[$box xMax] - [$master getWidth]}] [expr {[$box yMax] - [$master getHeight]}]]

    # blocks with their halos, and the receiver's corner
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] [expr {[$box xMax] + $gap}] \
            [expr {[$box yMax] + $gap}] 1]
    }
    set die [$block getDieArea]
    lappend keepouts [list [expr {round($::env(RECEIVER_X) * $dbu) - $gap}] [expr {[$die yMax] / 2 - $gap}] \
        [$die xMax] [$die yMax] 0]

    set clock_nets {}
    foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }

    # nets to repeat
    set chosen {}
    set crowded 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} continue
        if {[dict exists $clock_nets [$net getName]]} continue
        set driver ""
        set loads {}
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clocked 1 }
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$clocked || $driver eq "" || [llength $loads] == 0} continue
        if {[string match *lclkp* [[[$driver getInst] getMaster] getName]]} continue
        set from [long_net_pin_point $driver]
        set far 0
        foreach iterm $loads { set far [expr {max($far, [long_net_distance $from [long_net_pin_point $iterm]])}] }
        set partition [expr {[[[$driver getInst] getMaster] getName] eq $::env(PART_MASTER)}]
        if {$far <= ($partition ? $direct : $reach)} continue
        if {[llength $loads] > $max_loads} {
            incr crowded
            continue
        }
        lappend chosen [list $net $driver $partition $far]
    }

    # repair must keep the chains, but a buffer cannot go in front of a kept cell,
    # so cells and nets are marked once every chain stands
    set kept {}
    set file [open $report w]
    puts $file "net\tdriver\tloads\tlength_um\trepeaters"
    set count 0
    set swapped 0
    set nets 0
    set repeated 0
    foreach item $chosen {
        lassign $item net driver partition far
        set name [$net getName]
        set added 0

        # the partition's pin drives only its repeater
        if {$partition} {
            set loads [lmap iterm [$net getITerms] { if {$iterm eq $driver || ![$iterm isInputSignal]} continue; set iterm }]
            set point [long_net_free_point [long_net_pin_side $driver $gap] $keepouts $core]
            set inst [long_net_insert $cell $loads $point $dbu long_repeater_[incr count]]
            lappend kept $inst $net
            incr added
            set driver [$inst findITerm X]
            set net [$driver getNet]
            if {$far <= $reach} {
                if {[llength $loads] == 1} { lappend kept $net }
                puts $file "$name\t[$inst getName]\t[llength $loads]\t[format %.0f [expr {double($far) / $dbu}]]\t$added"
                incr repeated $added
                incr nets
                continue
            }
        }

        # A port buffer becomes the chain's first repeater, which keeps the
        # crowded edges free of a second cell for each long net. The scan inputs
        # keep theirs, since the faster cell took the partitions' scan_in early
        # budget within 0.1 ns at ff.
        set driver_inst [$driver getInst]
        set scan_port 0
        if {[$driver_inst isDoNotTouch] && [[$driver_inst getMaster] getName] eq $::env(PORT_BUFFER_CELL)} {
            foreach port [[[$driver_inst findITerm A] getNet] getBTerms] {
                if {[string match $::env(SCAN_IN_PORT)* [$port getName]]} { set scan_port 1 }
            }
        }
        if {[$driver_inst isDoNotTouch] && [[$driver_inst getMaster] getName] eq $::env(PORT_BUFFER_CELL) && !$scan_port} {
            $driver_inst setDoNotTouch 0
            $driver_inst swapMaster $master
            $driver_inst setDoNotTouch 1
            $driver_inst setPlacementStatus PLACED
            incr swapped
        }

        # far loads in groups
        set from [long_net_pin_point $driver]
        set far_loads {}
        set near 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} continue
            set distance [long_net_distance $from [long_net_pin_point $iterm]]
            if {$distance > $reach} { lappend far_loads [list $iterm $distance] } else { incr near }
        }
        set far_loads [lsort -integer -decreasing -index 1 $far_loads]
        set groups {}
        while {[llength $far_loads] > 0} {
            set seed [long_net_pin_point [lindex $far_loads 0 0]]
            set group {}
            set rest {}
            foreach load $far_loads {
                if {[long_net_distance $seed [long_net_pin_point [lindex $load 0]]] <= $reach / 4} {
                    lappend group [lindex $load 0]
                } else {
                    lappend rest $load
                }
            }
            lappend groups $group
            set far_loads $rest
        }

        # one chain a group, built from its far end
        set own [expr {[[[$driver getInst] getMaster] getName] eq $cell && $near == 0 && [llength $groups] == 1}]
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [long_net_pin_point $iterm] x y
                incr sum_x $x
                incr sum_y $y
            }
            set to [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
            set length [long_net_distance $from $to]
            set stages [expr {max(1, int(ceil(double($length) / $reach)))}]
            set points {}
            for {set k [expr {$own ? 1 : 0}]} {$k < $stages} {incr k} {
                lappend points [list [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * double($k) / $stages)}] \
                    [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * double($k) / $stages)}]]
            }
            set loads $group
            set last 1
            foreach point [lreverse $points] {
                set inst [long_net_insert $cell $loads [long_net_free_point $point $keepouts $core] $dbu long_repeater_[incr count]]
                lappend kept $inst
                if {!$last || [llength $loads] == 1} { lappend kept [[$inst findITerm X] getNet] }
                set loads [list [$inst findITerm A]]
                set last 0
                incr added
            }
        }
        if {$near == 0 && [llength $groups] == 1} { lappend kept $net }
        puts $file "$name\t[[$driver getInst] getName]\t[tcl::mathop::+ $near {*}[lmap group $groups { llength $group }]]\t[format %.0f [expr {double($far) / $dbu}]]\t$added"
        incr repeated $added
        incr nets
    }
    close $file
    foreach object $kept { $object setDoNotTouch 1 }
    puts "long nets: $nets nets repeated by $repeated $cell every $spacing um, $crowded nets of more than $max_loads loads left to repair"
    puts "long nets: [llength [lsearch -all -index 2 $chosen 1]] partition outputs with loads beyond $direct_span um,\
        $swapped port buffers made $cell"
    return $repeated
}

proc release_long_nets {} {
    set released 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match long_repeater_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isDoNotTouch]} continue
            $net setDoNotTouch 0
            incr released
        }
    }
    puts "long nets: $released nets let go for the antenna repair"
}
