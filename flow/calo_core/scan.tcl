# full scan of the core level by odb: flops swapped for their scan twins at the
# floorplan, chains stitched by location after global placement

proc scan_twin {master_name} {
    if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> kit base size]} {
        return "${kit}s${base}_${size}"
    }
    return ""
}

proc scan_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} { lappend cells $inst }
    }
    return $cells
}

# every plain flop becomes its scan twin, with its test enable on the enable port
proc scan_swap {block enable_port} {
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        if {[$inst findITerm SCD] ne "NULL"} continue
        set name [$master getName]
        if {[regexp {lclkp|__dl} $name]} continue
        if {[regexp {__df[a-z]*n_} $name]} { error "scan_swap: [$inst getName] is a falling-edge flop ($name)" }
        set twin [$db findMaster [scan_twin $name]]
        if {$twin eq "NULL"} { error "scan_swap: no scan twin for [$inst getName] ($name)" }

        # a new instance of the same name takes over every connection
        set inst_name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
        [$inst findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan_swap: $swapped flops swapped, [llength [scan_cells $block]] scan cells"
}

# the clock port that a register's clock pin comes from, through buffers and clock gates
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_output_net {block inst name} {
    set iterm [$inst findITerm Q]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm Q_N] }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# the port's old driver, a tie cell of the RTL, goes once nothing else reads it
proc scan_free_output {block port} {
    set net [$port getNet]
    if {$net eq "NULL"} return
    $port disconnect
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $inst }
    }
}

# a register that takes a port straight in (a synchronizer's first stage) is
# followed in its chain by the register that its output feeds, so that it never
# feeds another register or ends a chain
proc scan_follower {inst} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || [llength [$data getBTerms]] == 0} { return "" }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} { return "" }
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} { return [$iterm getInst] }
    }
    return ""
}

# walk order of one clock's registers: lanes of the given height, west to east and
# back, each follower of the same clock kept right behind its leader as one unit
proc scan_walk {cells lane_height} {
    set members {}
    foreach inst $cells { dict set members $inst 1 }
    set followers {}
    set followed {}
    foreach inst $cells {
        set follower [scan_follower $inst]
        if {$follower ne "" && [dict exists $members $follower]} {
            dict set followers $inst $follower
            dict set followed $follower 1
        }
    }
    set order {}
    foreach inst $cells {
        if {[dict exists $followed $inst]} continue
        lassign [scan_center $inst] x y
        set lane [expr {$y / $lane_height}]
        set unit [list $inst]
        if {[dict exists $followers $inst]} { lappend unit [dict get $followers $inst] }
        lappend order [list $unit [expr {$lane % 2 == 0 ? $x : -$x}] $lane]
    }
    set order [lsort -integer -index 1 $order]
    lmap entry [lsort -integer -index 2 $order] { lindex $entry 0 }
}

proc scan_distance {first second} {
    lassign [scan_center $first] x1 y1
    lassign [scan_center $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# chains of equal length over all clocks: the largest clock's registers in walk
# order are cut into the chains, and each smaller clock's registers go as one
# segment at the head of a chain, joined to that chain's own part by a lockup
# latch on the smaller clock. The head chains are given in the order of the
# smaller clocks by size, since the constraints name their inputs; a chain that
# is given must be the one whose own part starts nearest to the segment.
proc scan_stitch {block chains in_pattern out_pattern lane_height_um lockup_master head_chains} {
    set dbu [$block getDbUnitsPerMicron]
    set lane_height [expr {round($lane_height_um * $dbu)}]
    set lockup [[ord::get_db] findMaster $lockup_master]
    if {$lockup eq "NULL"} { error "scan_stitch: no cell $lockup_master" }
    set domains {}
    foreach inst [scan_cells $block] {
        set clock [scan_clock_port $inst]
        if {$clock eq ""} { error "scan_stitch: no clock port found for [$inst getName]" }
        dict lappend domains $clock $inst
    }
    set total [llength [scan_cells $block]]
    set by_size [lsort -integer -decreasing -index 1 [lmap {clock cells} $domains { list $clock [llength $cells] }]]
    set largest [lindex $by_size 0 0]
    set walk [scan_walk [dict get $domains $largest] $lane_height]
    set walk_cells [concat {*}$walk]

    # heads: each smaller clock at the chain whose share of the walk starts nearest
    set heads {}
    foreach entry [lrange $by_size 1 end] {
        lassign $entry clock count
        if {$count > $total / $chains} { error "scan_stitch: $clock has $count registers, more than a chain" }
        set units [scan_walk [dict get $domains $clock] $lane_height]
        set last [lindex $units end end]
        set best -1
        for {set chain 0} {$chain < $chains} {incr chain} {
            if {[dict exists $heads $chain]} continue
            set first [lindex $walk_cells [expr {min($chain * $total / $chains, [llength $walk_cells] - 1)}]]
            set distance [scan_distance $last $first]
            if {$best < 0 || $distance < $best_distance} {
                set best $chain
                set best_distance $distance
            }
        }
        if {$best < 0} { error "scan_stitch: more clocks than chains" }

        # the constraints fix the chain that a smaller clock heads, since its
        # scan input is timed from that clock
        set given [lindex $head_chains [dict size $heads]]
        if {$given ne "" && $given != $best} {
            if {[dict exists $heads $given] || $given >= $chains} { error "scan_stitch: $clock cannot head chain $given" }
            set first [lindex $walk_cells [expr {min($given * $total / $chains, [llength $walk_cells] - 1)}]]
            puts [format "scan_stitch: %s heads chain %d as the constraints have it, %.1f um from its part, against %.1f um for chain %d" \
                $clock $given [expr {[scan_distance $last $first] / double($dbu)}] [expr {$best_distance / double($dbu)}] $best]
            set best $given
        }
        dict set heads $best $units
    }

    # the walk's units go to the chains in turn, each chain filled up to its share
    set parts {}
    set ends {}
    set need 0
    set taken 0
    set chain 0
    for {set index 0} {$index < $chains} {incr index} { dict set parts $index {} }
    foreach index [lsort -integer [dict keys $parts]] {
        set share [expr {($index + 1) * $total / $chains - $index * $total / $chains}]
        if {[dict exists $heads $index]} { incr share [expr {-[llength [concat {*}[dict get $heads $index]]]}] }
        lappend ends [incr need $share]
    }
    foreach unit $walk {
        while {$chain < $chains - 1 && $taken >= [lindex $ends $chain]} { incr chain }
        dict lappend parts $chain $unit
        incr taken [llength $unit]
    }

    # stitching: scan input, head, lockup latch, own part, scan output
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set in [$block findBTerm [format $in_pattern $chain]]
        set out [$block findBTerm [format $out_pattern $chain]]
        if {$in eq "NULL" || $out eq "NULL"} { error "scan_stitch: ports of chain $chain are missing" }
        set previous [$in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$in getName]]
            $in connect $previous
        }
        set segments {}
        if {[dict exists $heads $chain]} { lappend segments [concat {*}[dict get $heads $chain]] }
        lappend segments [concat {*}[dict get $parts $chain]]
        set position 0
        set clocks {}
        foreach segment $segments {
            if {$position > 0} {
                set last [lindex $segments 0 end]
                set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
                set box [$last getBBox]
                $latch setLocation [$box xMin] [$box yMin]
                $latch setPlacementStatus PLACED
                [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
                [$latch findITerm D] connect $previous
                set previous [odb::dbNet_create $block "scan_chain${chain}_lockup"]
                [$latch findITerm Q] connect $previous
            }
            foreach inst $segment {
                set scan_in [$inst findITerm SCD]
                if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
                $scan_in connect $previous
                set previous [scan_output_net $block $inst "scan_chain${chain}_$position"]
                incr position
            }
            lappend clocks "[scan_clock_port [lindex $segment 0]] [llength $segment]"
        }
        scan_free_output $block $out
        $out connect $previous
        lappend lengths "$chain: $position ([join $clocks {, }])"
    }
    puts "scan_stitch: $total scan cells in $chains chains, [join $lengths {; }]"
}
