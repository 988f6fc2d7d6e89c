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

# chains of one clock each, so no lockup latch is needed: the chains are shared out
# between the clocks by their register counts, and each clock's registers are walked
# in lanes of the given height, west to east and back, and cut into equal chains
proc scan_stitch {block chains in_pattern out_pattern lane_height_um} {
    set dbu [$block getDbUnitsPerMicron]
    set lane_height [expr {round($lane_height_um * $dbu)}]
    set domains {}
    foreach inst [scan_cells $block] {
        set clock [scan_clock_port $inst]
        if {$clock eq ""} { error "scan_stitch: no clock port found for [$inst getName]" }
        dict lappend domains $clock $inst
    }
    set total [llength [scan_cells $block]]

    # chains per clock, at least one each, the largest clock taking the rest
    set shares {}
    set given 0
    foreach clock [lsort [dict keys $domains]] {
        set count [llength [dict get $domains $clock]]
        set share [expr {max(1, int(round(double($chains) * $count / $total)))}]
        dict set shares $clock $share
        incr given $share
    }
    set largest [lindex [lsort -index 1 -integer -decreasing [lmap {clock cells} $domains { list $clock [llength $cells] }]] 0 0]
    dict set shares $largest [expr {[dict get $shares $largest] + $chains - $given}]

    set chain 0
    set lengths {}
    foreach clock [lsort [dict keys $domains]] {
        # walk order, with each follower of the same clock moved behind its leader
        set members_of_clock {}
        foreach inst [dict get $domains $clock] { dict set members_of_clock $inst 1 }
        set followers {}
        set followed {}
        foreach inst [dict get $domains $clock] {
            set follower [scan_follower $inst]
            if {$follower ne "" && [dict exists $members_of_clock $follower]} {
                dict set followers $inst $follower
                dict set followed $follower 1
            }
        }
        set order {}
        foreach inst [dict get $domains $clock] {
            if {[dict exists $followed $inst]} continue
            lassign [scan_center $inst] x y
            set lane [expr {$y / $lane_height}]
            set unit [list $inst]
            if {[dict exists $followers $inst]} { lappend unit [dict get $followers $inst] }
            lappend order [list $unit [expr {$lane % 2 == 0 ? $x : -$x}] $lane]
        }
        set order [lsort -integer -index 1 $order]
        set order [lsort -integer -index 2 $order]

        set share [dict get $shares $clock]
        set size [llength $order]
        for {set part 0} {$part < $share} {incr part} {
            set members [lrange $order [expr {$part * $size / $share}] [expr {($part + 1) * $size / $share - 1}]]
            set in [$block findBTerm [format $in_pattern $chain]]
            set out [$block findBTerm [format $out_pattern $chain]]
            if {$in eq "NULL" || $out eq "NULL"} { error "scan_stitch: ports of chain $chain are missing" }
            set previous [$in getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$in getName]]
                $in connect $previous
            }
            set position 0
            foreach entry $members {
                foreach inst [lindex $entry 0] {
                    set scan_in [$inst findITerm SCD]
                    if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
                    $scan_in connect $previous
                    set previous [scan_output_net $block $inst "scan_chain${chain}_$position"]
                    incr position
                }
            }
            scan_free_output $block $out
            $out connect $previous
            lappend lengths "$chain ($clock): $position"
            incr chain
        }
    }
    puts "scan_stitch: $total scan cells in $chains chains, [join $lengths {, }]"
}
