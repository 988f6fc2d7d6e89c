# full scan by odb: flops swapped for their scan twins after the floorplan,
# chains stitched by location after a first global placement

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

# replace every plain flop by its scan twin, with its test enable on the enable port
proc scan_swap {block enable_port} {
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential]} continue
        if {[$inst findITerm SCD] ne "NULL"} continue
        set name [$master getName]
        if {[regexp {sdlclkp|dlclkp|dlx|dlr} $name]} continue
        if {[regexp {_(dfrtn|dfbbn)_|__(dfrtn|dfbbn)} $name]} {
            error "scan_swap: [$inst getName] is a falling-edge flop ($name), which the chains do not take"
        }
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
    return $swapped
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_output_net {block inst chain position} {
    set iterm [$inst findITerm Q]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm Q_N] }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
        $iterm connect $net
    }
    return $net
}

# the port's old driver (a tie of the RTL) goes once nothing else reads it
proc scan_free_output {block port} {
    set net [$port getNet]
    if {$net eq "NULL"} return
    $port disconnect
    if {[llength [$net getBTerms]] > 0} return
    set readers 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
    }
    if {$readers > 0} return
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $inst }
    }
}

# chains by bands of equal count, sorted by y; each band is walked in lanes
# that turn at the east and west ends, so that a chain starts and ends on the west side
proc scan_stitch {block chains in_pattern out_pattern lane_height_um} {
    set cells [scan_cells $block]
    set count [llength $cells]
    if {$count < $chains} { error "scan_stitch: $count scan cells for $chains chains" }
    set dbu [$block getDbUnitsPerMicron]

    # chain ports, ordered by height
    set ports {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set in [$block findBTerm [format $in_pattern $chain]]
        set out [$block findBTerm [format $out_pattern $chain]]
        if {$in eq "NULL" || $out eq "NULL"} { error "scan_stitch: ports of chain $chain are missing" }
        set y 0
        foreach port [list $in $out] {
            set box [$port getBBox]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        }
        lappend ports [list $chain $y $in $out]
    }
    set ports [lsort -integer -index 1 $ports]

    set placed {}
    foreach inst $cells { lappend placed [list $inst {*}[scan_center $inst]] }
    set placed [lsort -integer -index 2 $placed]

    set lengths {}
    for {set band 0} {$band < $chains} {incr band} {
        lassign [lindex $ports $band] chain y in out
        set first [expr {$band * $count / $chains}]
        set last [expr {($band + 1) * $count / $chains - 1}]
        set members [lrange $placed $first $last]
        set size [llength $members]

        # an even number of lanes, so the walk comes back west
        set height [expr {double([lindex $members end 2] - [lindex $members 0 2]) / $dbu}]
        set lanes [expr {max(2, 2 * int(round($height / (2.0 * $lane_height_um))))}]
        set lanes [expr {min($lanes, 2 * (($size + 1) / 2))}]
        set order {}
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set part [lrange $members [expr {$lane * $size / $lanes}] [expr {($lane + 1) * $size / $lanes - 1}]]
            if {$lane % 2 == 0} {
                lappend order {*}[lsort -integer -increasing -index 1 $part]
            } else {
                lappend order {*}[lsort -integer -decreasing -index 1 $part]
            }
        }

        set previous [$in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$in getName]]
            $in connect $previous
        }
        set position 0
        foreach entry $order {
            set inst [lindex $entry 0]
            set scan_in [$inst findITerm SCD]
            if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
            $scan_in connect $previous
            set previous [scan_output_net $block $inst $chain $position]
            incr position
        }
        scan_free_output $block $out
        $out connect $previous
        lappend lengths $position
    }
    puts "scan_stitch: $count scan cells in $chains chains of [join $lengths {, }]"
    return $lengths
}
