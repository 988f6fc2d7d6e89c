# pin assignment by side, fixed by script so that one placement serves all four rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set keepout $::env(PIN_CORNER_KEEPOUT)

# track centres of a layer across an edge, clear of the corners
proc edge_tracks {layer_name axis length keepout} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set tracks {}
    for {set i 0} {$i < $count} {incr i} {
        set at [expr {double($origin + $i * $step) / $dbu}]
        if {$at >= $keepout && $at <= $length - $keepout} { lappend tracks $at }
    }
    return $tracks
}

# spread names in order over the tracks, first name at the first track
proc spread {names tracks} {
    set count [llength $names]
    set last [expr {[llength $tracks] - 1}]
    if {$count > [llength $tracks]} { error "pins: [llength $tracks] tracks for $count pins" }
    set places {}
    for {set i 0} {$i < $count} {incr i} {
        set index [expr {$count == 1 ? $last / 2 : int(round(double($i) * $last / ($count - 1)))}]
        dict set places [lindex $names $i] [lindex $tracks $index]
    }
    return $places
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# pin shapes: the layer's least width across, PIN_LENGTH into the die
proc place_side {places layer_name side die_width die_height} {
    set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set length $::env(PIN_LENGTH)
    set inset [expr {$length / 2}]
    dict for {name at} $places {
        switch $side {
            east  { set location [list [expr {$die_width - $inset}] $at]; set size [list $length $width] }
            west  { set location [list $inset $at]; set size [list $length $width] }
            north { set location [list $at [expr {$die_height - $inset}]]; set size [list $width $length] }
            south { set location [list $at $inset]; set size [list $width $length] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    }
}

# east: the card, by cell from the south, with first and valid in the middle
set card [bus card_data 384]
set east [concat [lrange $card 0 191] card_first card_valid [lrange $card 192 end]]
set east_places [spread $east [edge_tracks $::env(PIN_LAYER_EAST_WEST) y $die_height $keepout]]
place_side $east_places $::env(PIN_LAYER_EAST_WEST) east $die_width $die_height

# north: top row by cell from the west, then right column and left column side by side
set north [bus top_row_out 96]
for {set i 0} {$i < 48} {incr i} { lappend north "right_col_out\[$i\]" "left_col_in\[$i\]" }
set north_places [spread $north [edge_tracks $::env(PIN_LAYER_NORTH_SOUTH) x $die_width $keepout]]
place_side $north_places $::env(PIN_LAYER_NORTH_SOUTH) north $die_width $die_height

# south: each bit under the north pin that feeds it in the row below
set south_places {}
for {set i 0} {$i < 96} {incr i} {
    dict set south_places "row_below_in\[$i\]" [dict get $north_places "top_row_out\[$i\]"]
}
for {set i 0} {$i < 12} {incr i} {
    dict set south_places "corner_in\[$i\]" [dict get $north_places "right_col_out\[[expr {36 + $i}]\]"]
}
place_side $south_places $::env(PIN_LAYER_NORTH_SOUTH) south $die_width $die_height

# west: candidates and controls, with one chain's scan pair in each eighth of the edge
set controls [concat [bus eg_sum 12] [bus eg_position 5] eg_electron eg_card_b clk rst_n scan_en [bus pi0_sum 13]]
set west {}
set chains 8
for {set chain 0} {$chain < $chains} {incr chain} {
    set from [expr {$chain * [llength $controls] / $chains}]
    set to [expr {($chain + 1) * [llength $controls] / $chains - 1}]
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]" {*}[lrange $controls $from $to]
}
set west_places [spread $west [edge_tracks $::env(PIN_LAYER_EAST_WEST) y $die_height $keepout]]
place_side $west_places $::env(PIN_LAYER_EAST_WEST) west $die_width $die_height

# every port has its side
set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[llength [$port getBPins]] == 0} { lappend unplaced [$port getName] }
}
if {[llength $unplaced] > 0} { error "pins: no side for [join $unplaced { }]" }
