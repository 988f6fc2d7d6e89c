# pin assignment by edge, from the data flow; pins that face a partition pin take its track
set pin_length [to_dbu $::env(PIN_LENGTH)]
set keepout [to_dbu $::env(PIN_CORNER_KEEPOUT)]

# nearest track of a layer to a coordinate along the given axis
proc track_near {layer_name axis value} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    expr {$origin + round(double($value - $origin) / $step) * $step}
}

# names spread evenly over the tracks between two coordinates, in order, leaving
# out the tracks that lie in the given spans
proc spread {names layer_name axis from to {skip {}}} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set tracks {}
    for {set track [expr {int(ceil(double($from - $origin) / $step))}]} {$origin + $track * $step <= $to} {incr track} {
        set at [expr {$origin + $track * $step}]
        set free 1
        foreach {low high} $skip { if {$at >= $low && $at <= $high} { set free 0 } }
        if {$free} { lappend tracks $at }
    }
    set count [llength $names]
    set last [expr {[llength $tracks] - 1}]
    if {$count > $last + 1} { error "pins: [llength $tracks] tracks of $layer_name for $count pins" }
    set places {}
    for {set i 0} {$i < $count} {incr i} {
        set index [expr {$count == 1 ? $last / 2 : int(round(double($i) * $last / ($count - 1)))}]
        lappend places [lindex $names $i] [lindex $tracks $index]
    }
    return $places
}

# a pin on an edge, given by the side that the die's inside lies on
proc edge_pin {name layer_name inside edge at} {
    set width [[[ord::get_db_tech] findLayer $layer_name] getWidth]
    set half [expr {$::pin_length / 2}]
    switch $inside {
        east  { set centre [list [expr {$edge + $half}] $at]; set size [list $::pin_length $width] }
        west  { set centre [list [expr {$edge - $half}] $at]; set size [list $::pin_length $width] }
        north { set centre [list $at [expr {$edge + $half}]]; set size [list $width $::pin_length] }
        south { set centre [list $at [expr {$edge - $half}]]; set size [list $width $::pin_length] }
    }
    place_pin -pin_name $name -layer $layer_name -location [lmap value $centre { um $value }] \
        -pin_size [lmap value $size { um $value }]
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# centre and layer of a pin of a placed partition
proc partition_pin {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "pins: [$inst getName] has no pin $pin_name" }
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$layer getName]
}

set horizontal $::env(PIN_LAYER_HORIZONTAL)
set vertical $::env(PIN_LAYER_VERTICAL)

# west notch edge: the cards of partitions 2 and 3 straight across from their
# pins, so each bit is one met3 wire over the east margin
foreach part {2 3} {
    set inst [lindex $partitions $part]
    for {set i 0} {$i < 384} {incr i} {
        lassign [partition_pin $inst "card_data\[$i\]"] x y layer
        set at [track_near $layer y $y]
        if {$at != $y} { error "pins: card_data\[$i\] of [$inst getName] lies off the $layer tracks" }
        edge_pin "card_data_p$part\[$i\]" $layer west $receiver_x $at
    }
}

# card_first and card_valid reach all four partitions, so they enter at the elbow
set elbow_top [expr {[lindex $part_places 2 1] - $halo}]
foreach {name at} [spread {card_first card_valid} $horizontal y [expr {$receiver_y + $keepout}] $elbow_top] {
    edge_pin $name $horizontal west $receiver_x $at
}

# south notch edge: the cards of partitions 1 and 0, partition 1 nearest the corner;
# each bus is ordered from its partition's highest pin down, so the wires turn down
# the corridor and west to the column without crossing. Spread over the whole edge
# they take one layer; kept to the corridor they alternate between the vertical
# layers, and the pins on the strap layer keep clear of the straps.
set south_notch {}
foreach part {1 0} {
    set inst [lindex $partitions $part]
    set order {}
    for {set i 0} {$i < 384} {incr i} {
        lappend order [list $i [lindex [partition_pin $inst "card_data\[$i\]"] 1]]
    }
    foreach entry [lsort -integer -decreasing -index 1 $order] {
        lappend south_notch "card_data_p$part\[[lindex $entry 0]\]"
    }
}
if {$::env(CARD_PIN_SPREAD) eq "notch"} {
    set notch_start [expr {$receiver_x + $keepout}]
    foreach {name at} [spread $south_notch $vertical x $notch_start [expr {$die_width - $keepout}]] {
        edge_pin $name $vertical south $receiver_y $at
    }
} else {
    # the corridor's first pins keep off the elbow, where partition 1's east
    # margin and the middle channel's mouth meet
    set notch_start [expr {$receiver_x + [to_dbu $::env(CARD_CORRIDOR_START)]}]
    set corridor_end [expr {$hcal_x - $halo}]
    set straps {}
    set strap_pitch [to_dbu $::env(PDN_MET4_PITCH)]
    set strap_width [to_dbu $::env(PDN_STRAP_WIDTH)]
    set clearance [to_dbu $::env(PDN_STRAP_CLEARANCE)]
    set core_x [[$block getCoreArea] xMin]
    for {set strap [expr {$core_x + [to_dbu $::env(PDN_MET4_OFFSET)]}]} {$strap < $corridor_end} {incr strap $strap_pitch} {
        lappend straps [expr {$strap - $strap_width / 2 - $clearance}] [expr {$strap + $strap_width + $clearance}]
    }
    set lower {}
    set upper {}
    foreach {first second} $south_notch {
        lappend lower $first
        if {$second ne ""} { lappend upper $second }
    }
    foreach {name at} [spread $lower $vertical x $notch_start $corridor_end] {
        edge_pin $name $vertical south $receiver_y $at
    }
    foreach {name at} [spread $upper $::env(PIN_LAYER_VERTICAL_UPPER) x $notch_start $corridor_end $straps] {
        edge_pin $name $::env(PIN_LAYER_VERTICAL_UPPER) south $receiver_y $at
    }
}

# east edge below the receiver: the HCAL cards, valid and first in the middle
set hcal [bus hcal_data 320]
set hcal [concat [lrange $hcal 0 159] hcal_first hcal_valid [lrange $hcal 160 end]]
foreach {name at} [spread $hcal $horizontal y $keepout [expr {$receiver_y - $keepout}]] {
    edge_pin $name $horizontal west $die_width $at
}

# north and south edges: the board neighbors straight over partition 3 and under partition 0
set north_sources [concat [bus top_row_out 96] [lrange [bus right_col_out 48] 36 47]]
set south_sinks [concat [bus row_below_in 96] [bus corner_in 12]]
for {set i 0} {$i < 108} {incr i} {
    lassign [partition_pin [lindex $partitions 3] [lindex $north_sources $i]] x y layer
    edge_pin "nbr_north_data\[$i\]" $layer south $die_height [track_near $layer x $x]
    lassign [partition_pin [lindex $partitions 0] [lindex $south_sinks $i]] x y layer
    edge_pin "nbr_south_data\[$i\]" $layer north 0 [track_near $layer x $x]
}

# west edge: results, AXI, clocks, resets and the top's chains at the control strip;
# each partition's chains beside its table, in the band or read gap next to it
set strip_bottom [expr {$sram_y1 + $sram_height + $keepout}]
set strip_top [expr {$sram_y2 - $keepout}]
set axi [concat [bus s_axi_awaddr 16] s_axi_awvalid s_axi_awready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
    s_axi_wvalid s_axi_wready [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready \
    [bus s_axi_araddr 16] s_axi_arvalid s_axi_arready [bus s_axi_rdata 32] [bus s_axi_rresp 2] s_axi_rvalid s_axi_rready]
set top_scan {}
for {set chain 0} {$chain < 8} {incr chain} { lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
set strip [concat [bus res_data 104] res_valid res_beat [lrange $top_scan 0 7] \
    clk rst_n scan_en scan_mode axi_aclk axi_aresetn [lrange $top_scan 8 end] $axi]
foreach {name at} [spread $strip $horizontal y $strip_bottom $strip_top] {
    edge_pin $name $horizontal east 0 $at
}
set chain_spans [list \
    [list $keepout [expr {$sram_y0 - $keepout}]] \
    [list [expr {$sram_y0 + $sram_height + $keepout}] [expr {$sram_y1 - $keepout}]] \
    [list [expr {$sram_y2 + $sram_height + $keepout}] [expr {$sram_y3 - $keepout}]] \
    [list [expr {$sram_y3 + $sram_height + $keepout}] [expr {$die_height - $keepout}]]]
for {set part 0} {$part < 4} {incr part} {
    set names {}
    for {set chain [expr {8 + 8 * $part}]} {$chain < 16 + 8 * $part} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    foreach {name at} [spread $names $horizontal y {*}[lindex $chain_spans $part]] {
        edge_pin $name $horizontal east 0 $at
    }
}

# every port has its place
set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[llength [$port getBPins]] == 0} { lappend unplaced [$port getName] }
}
if {[llength $unplaced] > 0} { error "pins: no place for [llength $unplaced] ports, such as [lrange $unplaced 0 9]" }
puts "pins: [llength [$block getBTerms]] ports placed"
