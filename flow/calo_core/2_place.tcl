set scripts [file dirname [info script]]
source $scripts/checks.tcl
source $scripts/loads.tcl
source $scripts/scan.tcl
source $scripts/long_nets.tcl
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(PART_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_liberty $::env(PART_LIB)
read_db $out/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# crossing tags in the control strip
# The tags serve the lookups, sorter and formatter of the strip, but card_first
# enters at the receiver's corner. At densities of 0.58 and 0.60 the timing
# weights on their lookup selects drew them with their logic, about 250 cells,
# into the east margin at that corner, where global routing overflowed on met1
# and met2. A region holds their registers at the tables' east edge below the
# read registers of table 2, in global placement only: as a fence in
# legalization it piled the strip's logic up along its edge.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) && [string match "*ecal_table2*" [$inst getName]]} {
        set table [$inst getBBox]
    }
}
set tags_size [expr {round($::env(TAGS_REGION_SIZE) * $dbu)}]
set tags_y [expr {[$table yMin] - round(($::env(MACRO_HALO) + $::env(READ_REGISTER_DEPTH)) * $dbu) - $tags_size}]
set tags_region [odb::dbRegion_create $block $::env(TAGS_INSTANCE)]
$tags_region setRegionType INCLUSIVE
odb::dbBox_create $tags_region [expr {[$table xMax] - $tags_size}] $tags_y [$table xMax] [expr {$tags_y + $tags_size}]
foreach inst [$block getInsts] {
    if {[string match "$::env(TAGS_INSTANCE).*" [$inst getName]]} { $tags_region addInst $inst }
}

# strip's mouth on the channel beside the tables
# Between tables 1 and 2 the channel beside the tables opens to the strip, and
# at 0.60 the strip's logic filled that mouth, where the strip's wires turn east
# to the partition column, and met1 and met2 overflowed there. Global placement
# keeps the east half of the mouth free, as it does the channel beside the
# tables.
set column_x [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PART_MASTER)} continue
    [$inst getBBox] xMin
}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) && [string match "*ecal_table1*" [$inst getName]]} {
        set south [$inst getBBox]
    }
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set mouth [expr {round($::env(CHANNEL_MOUTH) * $dbu)}]
set mouth_x1 [expr {$column_x - $halo - round(($column_x - 2 * $halo - [$table xMax]) * $::env(STRIP_MOUTH_SHARE))}]
set mouth_blockage [odb::dbBlockage_create $block $mouth_x1 [expr {[$south yMax] + $mouth}] [expr {$column_x - $halo}] \
    [expr {[$table yMin] - $mouth}]]
$mouth_blockage setSoft

# request registers of the tables named
# HCAL table 0 takes its port-0 requests from the AXI registers a cycle ahead,
# and global placement spread the 45 registers behind its port gate over 1.4 mm
# along the south band, so that the gate's leaf tree took eight levels and those
# registers saw their clock 0.79 ns after the core registers' mean, over the
# 0.5 ns that port registers may stand from it. The request registers of ECAL
# tables 0 and 3, whose port 0 faces a band at the die edge, stood about 1 mm
# from their read registers, and with the wider grid over the tables their
# port-0 trees took seven levels in one build or the other, 0.60 ns after the
# mean at table 3. They stand beside the table's port-0 pins in global
# placement only.
set request_regions {}
foreach table $::env(REQUEST_REGION_TABLES) {
    set macro [$block findInst $table.u_macro]
    set gate ""
    foreach inst [$block getInsts] {
        if {[string match "$table.u_port_gate*" [$inst getName]] && [string match *lclkp* [[$inst getMaster] getName]]} { set gate $inst }
    }
    if {$macro eq "NULL" || $gate eq ""} { error "place: no table or port gate for $table" }
    set xs {}
    set ys {}
    foreach term [$macro getITerms] {
        if {![regexp {^(addr0|din0|csb0|web0|wmask0)} [[$term getMTerm] getName]]} continue
        set box [$term getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin] [$box yMax]
    }
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set x2 [expr {[tcl::mathfunc::min {*}$xs] - $halo}]
    set region [odb::dbRegion_create $block ${table}_requests]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$x2 - round($::env(REQUEST_REGION_DEPTH) * $dbu)}] [tcl::mathfunc::min {*}$ys] \
        $x2 [tcl::mathfunc::max {*}$ys]
    set count 0
    set gated NULL
    foreach term [$gate getITerms] {
        if {[$term isOutputSignal]} { set gated [$term getNet] }
    }
    if {$gated eq "NULL"} { error "place: the port gate of $table drives nothing" }
    foreach term [$gated getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] || ![[$inst getMaster] isSequential]} continue
        $region addInst $inst
        incr count
    }
    lappend request_regions $region
    puts "place: $count request registers of $table beside its port-0 pins"
}

# first global placement, weighted by timing; the placer's trial buffers and
# sizes are not kept, since the repair below buffers the nets that break a limit
global_placement -timing_driven -keep_resize_below_overflow $::env(GPL_KEEP_OVERFLOW) \
    -density $::env(PLACE_DENSITY)
odb::dbRegion_destroy $tags_region
foreach region $request_regions { odb::dbRegion_destroy $region }
odb::dbBlockage_destroy $mouth_blockage

# The blockages between the ECAL tables and the partition column keep the
# strip's logic out of those rows in global placement only. Repair buffers may
# use them after it, and decap fills the rest at the rows' own reserve, where it
# serves the partitions and the tables.
set freed 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] || [[$blockage getBBox] xMax] > $column_x} continue
    odb::dbBlockage_destroy $blockage
    incr freed
}
puts "place: $freed blockages beside the tables released"

# scan chains by location
scan_stitch $block $::env(SCAN_CHAINS) "$::env(SCAN_IN_PORT)\[%d\]" "$::env(SCAN_OUT_PORT)\[%d\]" \
    $::env(SCAN_LANE_HEIGHT) $::env(SCAN_LOCKUP_CELL) $::env(SCAN_HEAD_CHAINS)

# port buffers and the scan enable tree: the test ports are constants in every
# mode, so buffering and repair see their loads only with the case analysis lifted
unset_case_analysis [get_ports $::env(CASE_PORTS)]
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# port buffers in line with their pins, on the nearest rows inside the L, so that
# the dense edges keep straight wires. Timing repair would take them out or move
# them along late paths, and the placement's own improvement drew the buffers of
# outputs fed by a repeater chain up to 400 um toward it, so they are kept as
# they are and locked once legal.
# The inputs that reach a partition across a few microns take a slower cell in
# place of the buffer, for the partition's early input budget.
set core [$block getCoreArea]
set notch_x [expr {round($::env(RECEIVER_X) * $dbu) - ([$core xMin] - [[$block getDieArea] xMin])}]
set notch_y [expr {[[$block getDieArea] yMax] / 2 - ([$core yMin] - [[$block getDieArea] yMin])}]
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set port_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[[$inst getMaster] getName] ne $::env(PORT_BUFFER_CELL)} continue
    foreach {pattern cell} $::env(PORT_DELAY_CELLS) {
        if {[string match $pattern [$port getName]]} { $inst swapMaster [[ord::get_db] findMaster $cell] }
    }
    set box [$port getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$box xMin] + [$box xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
    set over_x [expr {$x + $width - $notch_x}]
    set over_y [expr {$y + $height - $notch_y}]
    if {$over_x > 0 && $over_y > 0} {
        if {$over_x < $over_y} { incr x [expr {-$over_x}] } else { incr y [expr {-$over_y}] }
    }

    # A buffer of a pin on the notch's west edge takes the free sites nearest
    # that point, rows and taps counted, and is locked there: left to
    # legalization from 0.44 um past their rows' end, those buffers were carried
    # off the margin east of the column in some placements. The others stand on
    # the nearest row and are legalized with the rest, which spreads the dense
    # edges over a few rows.
    set on_notch [expr {abs(([$box xMin] + [$box xMax]) / 2 - round($::env(RECEIVER_X) * $dbu)) < $dbu}]
    set row_y [expr {[$core yMin] + round(double($y - [$core yMin]) / $height) * $height}]
    set found 0
    foreach row_step {0 -1 1 -2 2 -3 3} {
        set y [expr {$row_y + $row_step * $height}]
        if {![dict exists $row_spans $y]} continue
        set spans [lsort -integer -index 0 [dict get $row_spans $y]]
        set span [lindex $spans 0]
        foreach candidate $spans {
            if {[lindex $candidate 0] <= $x} { set span $candidate }
        }
        lassign $span start end site orient
        set base [expr {min(max($x, $start), $end - $width)}]
        set base [expr {$start + ($base - $start) / $site * $site}]
        if {!$on_notch} {
            set x $base
            set found 1
            break
        }
        for {set step 0} {$step < 400 && !$found} {incr step} {
            set try [expr {$base + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            if {$try < $start || $try + $width > $end} continue
            set free 1
            foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                if {$try < [lindex $span 1] && $try + $width > [lindex $span 0]} { set free 0; break }
            }
            if {$free} { set found 1; set x $try }
        }
        if {$found} break
    }
    if {!$found} { error "place: no free sites near [$port getName] for its buffer" }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus [expr {$on_notch ? "LOCKED" : "PLACED"}]
    $inst setDoNotTouch 1
    lappend port_buffers $inst
}
puts "place: [llength $port_buffers] port buffers in line with their pins"

# long nets and partition outputs
repeat_long_nets $::env(LONG_NET_CELL) $::env(LONG_NET_SPACING) $::env(LONG_NET_MAX_LOADS) $::env(LONG_NET_DIRECT_SPAN) \
    $::env(MACRO_HALO) $reports/2_place_long_nets.tsv

# placement repair
estimate_parasitics -placement
limit_partition_loads
repair_design -max_wire_length $::env(LONG_NET_SPACING)
repair_tie_fanout -separation $::env(TIE_SEPARATION) $::env(TIE_LOW_PORT)
repair_tie_fanout -separation $::env(TIE_SEPARATION) $::env(TIE_HIGH_PORT)

# the constraints again, for their case analysis
read_sdc $::env(SDC_FILE)

# legal placement
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
detailed_placement
foreach inst $port_buffers { $inst setPlacementStatus LOCKED }
improve_placement
check_placement -verbose
global_connect

# timing at the slow corner on placement parasitics
estimate_parasitics -placement
source $scripts/reports.tcl
report_place_timing $reports/2_place

# checks
check_supplies
check_macros $block [expr {round($::env(RECEIVER_X) * $dbu)}] [expr {[[$block getDieArea] yMax] / 2}]
check_constrained

write_db $out/2_place.odb
write_def $out/2_place.def
write_verilog $out/2_place.v
