# Decoupling cells in the empty rows, ahead of the plain fill. Gaps near the
# anchors (instances or boxes given by class) take decap whole. Elsewhere each
# tile keeps its reserve of free sites for later buffers and ECO cells, taken
# from its longest gaps, and so do soft blockages at their own share.

proc decap_get {dict key} {
    if {[dict exists $dict $key]} { return [dict get $dict $key] }
    return 0
}

# row segments as {y x0 site_width site_count orient site_height}
proc decap_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x0 y
        set site [$row getSite]
        lappend rows [list $y $x0 [$site getWidth] [$row getSiteCount] [$row getOrient] [$site getHeight]]
    }
    return [lsort -integer -index 0 $rows]
}

# occupied site spans of every row segment, padded cells widened by one site each side
proc decap_occupancy {block rows padded} {
    set base [lindex $rows 0 0]
    set height [lindex $rows 0 5]
    set at_y {}
    foreach row $rows { dict lappend at_y [lindex $row 0] $row }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set pad [expr {[[$inst getMaster] getName] in $padded}]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] 0]
            continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pad]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
    set spans {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2 pad
        set first_row [expr {int(floor(double($y1 - $base) / $height))}]
        set last_row [expr {int(ceil(double($y2 - $base) / $height))}]
        for {set index $first_row} {$index < $last_row} {incr index} {
            set y [expr {$base + $index * $height}]
            if {![dict exists $at_y $y]} continue
            foreach row [dict get $at_y $y] {
                lassign $row y x0 width count
                set first [expr {int(floor(double($x1 - $x0) / $width)) - $pad}]
                set last [expr {int(ceil(double($x2 - $x0) / $width)) + $pad}]
                if {$last <= 0 || $first >= $count} continue
                dict lappend spans "$y,$x0" [list [expr {max($first, 0)}] [expr {min($last, $count)}]]
            }
        }
    }
    return $spans
}

# free gaps as {y x0 site_width orient first last}
proc decap_gaps {rows spans} {
    set gaps {}
    foreach row $rows {
        lassign $row y x0 width count orient
        set at 0
        set taken [expr {[dict exists $spans "$y,$x0"] ? [dict get $spans "$y,$x0"] : {}}]
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span first last
            if {$first > $at} { lappend gaps [list $y $x0 $width $orient $at $first] }
            set at [expr {max($at, $last)}]
        }
        if {$at < $count} { lappend gaps [list $y $x0 $width $orient $at $count] }
    }
    return $gaps
}

proc decap_bin {x y size} { return "[expr {int($x / $size)}],[expr {int($y / $size)}]" }

# place_decaps block anchors boxes prefix ?within?: anchors is {class instances ...},
# boxes and within are {class {x1 y1 x2 y2} ...} and {{x1 y1 x2 y2} ...} in
# database units; returns the report lines
proc place_decaps {block anchors boxes prefix {within {}}} {
    set dbu [$block getDbUnitsPerMicron]
    set db [ord::get_db]
    set radius [expr {round($::env(DECAP_RADIUS) * $dbu)}]
    set tile [expr {round($::env(DECAP_TILE) * $dbu)}]
    set rows [decap_rows $block]
    set height [lindex $rows 0 5]
    set spans [decap_occupancy $block $rows $::env(PADDED_CELLS)]
    set gaps [decap_gaps $rows $spans]

    # an ECO fills only the places of the cells that it removed, without reserve
    if {[llength $within]} {
        set inside {}
        foreach gap $gaps {
            lassign $gap y x0 width orient first last
            foreach box $within {
                lassign $box x1 y1 x2 y2
                if {$y >= $y1 && $y < $y2 && $x0 + $last * $width > $x1 && $x0 + $first * $width < $x2} {
                    set first [expr {max($first, int(floor(double($x1 - $x0) / $width)))}]
                    set last [expr {min($last, int(ceil(double($x2 - $x0) / $width)))}]
                    lappend inside [list $y $x0 $width $orient $first $last]
                    break
                }
            }
        }
        set gaps $inside
    }

    # anchor points in bins of the radius
    set bins {}
    foreach {class insts} $anchors {
        foreach inst $insts {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend bins [decap_bin $x $y $radius] [list $x $y $class]
        }
    }
    set soft {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # class of each gap: the nearest anchor within the radius, a box, a soft
    # blockage (channel), or none
    set classed {}
    foreach gap $gaps {
        lassign $gap y x0 width orient first last
        set x [expr {$x0 + ($first + $last) * $width / 2}]
        set yc [expr {$y + $height / 2}]
        set class other
        set best [expr {$radius + 1}]
        set bx [expr {int($x / $radius)}]
        set by [expr {int($yc / $radius)}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                if {![dict exists $bins $key]} continue
                foreach point [dict get $bins $key] {
                    lassign $point px py pclass
                    set distance [expr {hypot($px - $x, $py - $yc)}]
                    if {$distance < $best} { set best $distance; set class $pclass }
                }
            }
        }
        if {$class eq "other"} {
            foreach {bclass box} $boxes {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $yc >= $y1 && $yc <= $y2} { set class $bclass; break }
            }
        }
        if {$class eq "other"} {
            foreach box $soft {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $yc >= $y1 && $yc <= $y2} { set class channel; break }
            }
        }
        lappend classed [list {*}$gap $class [decap_bin $x $yc $tile]]
    }

    # reserve: each tile keeps its share of free sites as whole gaps, the longest
    # outside the anchors' reach first, then the longest near them; channel gaps
    # keep the channel share apart
    set free {}
    foreach gap $classed {
        lassign $gap y x0 width orient first last class key
        set group [expr {$class eq "channel" ? "channel" : "rows"}]
        set share [expr {$class eq "channel" ? $::env(DECAP_CHANNEL_RESERVE) : $::env(DECAP_RESERVE)}]
        if {[llength $within]} { set share 0 }
        dict set free $key,$group [expr {[decap_get $free $key,$group] + ($last - $first) * $share}]
    }
    set order [lmap gap $classed {
        set length [expr {[lindex $gap 5] - [lindex $gap 4]}]
        list {*}$gap $length [expr {[lindex $gap 6] in {other channel} ? 0 : 1}]
    }]
    set reserved {}
    set kept {}
    foreach gap [lsort -integer -index 9 [lsort -integer -decreasing -index 8 $order]] {
        lassign $gap y x0 width orient first last class key length
        set group [expr {$class eq "channel" ? "channel" : "rows"}]
        set have [decap_get $kept $key,$group]
        if {$have < [decap_get $free $key,$group] && $length >= $::env(DECAP_RESERVE_MIN_SITES)} {
            dict set kept $key,$group [expr {$have + $length}]
            dict set reserved "$y,$x0,$first" 1
        }
    }

    # the largest cells first in every other gap
    set masters {}
    foreach name $::env(DECAP_CELLS) {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "decap: no cell $name" }
        lappend masters [list [expr {[$master getWidth] / [lindex $rows 0 2]}] $master]
    }
    set masters [lsort -integer -decreasing -index 0 $masters]
    set count 0
    set stats {}
    foreach gap $classed {
        lassign $gap y x0 width orient first last class key
        set length [expr {$last - $first}]
        dict incr stats $class,free $length
        if {[dict exists $reserved "$y,$x0,$first"]} {
            dict incr stats $class,reserved $length
            continue
        }
        set at $first
        foreach entry $masters {
            lassign $entry sites master
            while {$last - $at >= $sites} {
                set inst [odb::dbInst_create $block $master "$prefix[incr count]"]
                $inst setOrient $orient
                $inst setLocation [expr {$x0 + $at * $width}] $y
                $inst setPlacementStatus PLACED
                $inst setSourceType DIST
                dict incr stats $class,[$master getName]
                dict incr stats $class,decap $sites
                incr at $sites
            }
        }
    }

    set lines [list [format "%-12s %10s %10s %10s %s" class free reserved decap cells]]
    foreach class [lsort -unique [lmap key [dict keys $stats] { lindex [split $key ,] 0 }]] {
        set cells {}
        foreach entry $masters {
            set name [[lindex $entry 1] getName]
            if {[dict exists $stats $class,$name]} { lappend cells "$name=[dict get $stats $class,$name]" }
        }
        lappend lines [format "%-12s %10d %10d %10d %s" $class [decap_get $stats $class,free] \
            [decap_get $stats $class,reserved] [decap_get $stats $class,decap] [join $cells " "]]
    }
    return $lines
}

# cells on the nets of the ports that match
proc port_cells {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] { lappend found [$iterm getInst] }
    }
    return $found
}

# drivers of the nets that reach a register's clock pin
proc clock_leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} { dict set leaves [[$driver getInst] getName] [$driver getInst] }
            }
        }
    }
    return [dict values $leaves]
}

# registers whose names match
proc registers_matching {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "CLOCK" && [$iterm isInputSignal]} { lappend found $inst; break }
        }
    }
    return $found
}
