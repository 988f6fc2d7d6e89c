set scripts [file dirname [info script]]
source $scripts/checks.tcl
source $scripts/loads.tcl
source $scripts/reports.tcl
source $scripts/clocks.tcl
source $scripts/clock_plan.tcl
source $scripts/long_nets.tcl
source /opt/signoff/sdc.tcl
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# design at the slow and fast corners, with its clock trees
define_corners ss ff
read_liberty -corner ss $::env(LIB_SLOW)
read_liberty -corner ff $::env(LIB_FAST)
read_liberty -corner ss $::env(SRAM_LIB)
read_liberty -corner ff $::env(SRAM_LIB)
read_liberty -corner ss $::env(PART_LIB)
read_liberty -corner ff $::env(PART_LIB_FAST)
read_db $out/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global route
# The lower layers keep room for the detailed router's pin access; the upper
# layers carry the card buses, the neighbor exchange and the crossings over the
# partitions at full capacity.
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
file delete -force $reports/4_route_congestion.rpt $reports/4_route_congestion_first.rpt
global_route -congestion_report_file $reports/4_route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage_timing $reports/4_route_global_first

# repair on global routes, with the test ports free as in the tree stage, and
# each branch end trimmed once first
global_route -start_incremental
set plan [read_clock_plan $::env(CLOCK_PLAN)]
trim_branch_ends $plan $block [register_latency clk ss] $::env(PARTITION_LEADS) $::env(CLOCK_AHEAD) \
    $::env(CLOCK_TRIM_CELLS) $::env(CLOCK_TRIM_PAD_CELLS) $::env(CLOCK_TRIM_SLEW) $::env(PART_LIB) $::env(PART_LIB_FAST) \
    $reports/4_route_trim.txt
unset_case_analysis [get_ports $::env(CASE_PORTS)]
limit_partition_loads
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# antennas, with the tables' inputs given a gate area in the run's copy of their
# abstract; the diodes load their nets, so the limits are repaired once more.
# The repair gives kept nets no diodes, so the long nets' chains keep only
# their cells from here on.
release_long_nets
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
global_route -start_incremental
unset_case_analysis [get_ports $::env(CASE_PORTS)]
limit_partition_loads
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
detailed_placement

# An incremental route that stores no congestion markers keeps the file and the
# markers of the route before it, so these go aside first and the last route's
# own markers, or none, are what the check below reads.
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
if {[file exists $reports/4_route_congestion.rpt]} { file rename -force $reports/4_route_congestion.rpt $reports/4_route_congestion_first.rpt }
global_route -end_incremental
check_placement -verbose
global_connect
check_antennas -report_file $reports/4_route_antennas_global.txt

# decoupling ahead of detailed routing, near the clock tree's leaves, the read
# registers of the tables, the neighbor exchange and in the card corridor first
source $scripts/../decap/place.tcl
set hcal_x [[[$block findInst $::env(HCAL_MACRO)] getBBox] xMin]
set corridor [list [expr {round(($::env(RECEIVER_X) + $::env(CARD_CORRIDOR_START)) * $dbu)}] \
    [[$block getCoreArea] yMin] [expr {$hcal_x - round($::env(MACRO_HALO) * $dbu)}] \
    [expr {[[$block getDieArea] yMax] / 2}]]
set read_registers [concat [registers_matching $block u_*_table*.read_data*] \
    [registers_matching $block u_*_table*.lookup_data*]]
set decap_report [place_decaps $block [list clock [clock_leaves $block] sram_read $read_registers \
    neighbor [port_cells $block nbr_*]] [list corridor $corridor] DECAP_]

# Decap is held where it stands. Legalization on the routed layout would push
# decap out of the read register regions, whose members it is not, and move
# everything in its way along with it (run 1001).
set held 0
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr held
}
lappend decap_report "$held decap cells held in place"
set file [open $reports/4_route_decap.txt w]
puts $file [join $decap_report "\n"]
close $file
puts [join $decap_report "\n"]
global_connect
check_placement -verbose

# overflow that is left stops the stage before detailed routing; the report
# also lists edges that are just full
set full 0
set overflow 0
set category [$block findMarkerCategory "Global route"]
if {$category eq "NULL"} {
    set file [open $reports/4_route_congestion.rpt w]
    puts $file "the last global route stored no congestion markers"
    close $file
} else {
    if {![file exists $reports/4_route_congestion.rpt]} { error "route: [$category getMarkerCount] congestion markers and no report" }
    set file [open $reports/4_route_congestion.rpt]
    set markers [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]]
    close $file
    if {[llength $markers] / 3 != [$category getMarkerCount]} {
        error "route: [$category getMarkerCount] congestion markers, [expr {[llength $markers] / 3}] in the report"
    }
    foreach {-> capacity usage} $markers {
        if {$usage > $capacity} { incr overflow } else { incr full }
    }
}
puts "route: $overflow gcell edges over their capacity after global routing, $full full"
if {$overflow > $::env(MAX_GLOBAL_OVERFLOW)} { error "route: $overflow gcell edges overflow, over $::env(MAX_GLOBAL_OVERFLOW)" }

# timing on global routes
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing $reports/4_route_global

# detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/4_route_drc.rpt -verbose 1
set_thread_count $::env(STAGE_THREADS)
check_antennas -report_file $reports/4_route_antennas.txt

# Detailed routes can still break an antenna rule on a long net into a table's
# pin; such nets get diodes and are routed again, for up to three rounds. A net
# that the diodes did not mend in a round, where its wire runs over the table
# and finds no rows for a diode, gets a buffer beside the table's pin first, so
# that the long wire ends at a large gate with rows around it.
proc antenna_nets {report} {
    set file [open $report]
    set count [regexp -all -line {^Net: } [read $file]]
    close $file
    return $count
}
proc antenna_block_pins {report} {
    set file [open $report]
    set pins [regexp -all -inline -line {^\s*Pin:\s+(\S+)\s+\((\S+)\)} [read $file]]
    close $file
    set found {}
    foreach {-> pin master} $pins {
        if {[[[ord::get_db] findMaster $master] isBlock]} { lappend found $pin }
    }
    return [lsort -unique $found]
}
proc buffer_block_pin {block dbu pin_name cell halo} {
    set iterm [$block findITerm $pin_name]
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set outline [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [expr {round(($halo + 2) * $dbu)}]
    set sides [list [expr {$y - [$outline yMin]}] bottom [expr {[$outline yMax] - $y}] top \
        [expr {$x - [$outline xMin]}] left [expr {[$outline xMax] - $x}] right]
    switch [lindex [lsort -real -stride 2 -index 0 $sides] 1] {
        bottom { set y [expr {[$outline yMin] - $gap}] }
        top { set y [expr {[$outline yMax] + $gap}] }
        left { set x [expr {[$outline xMin] - $gap}] }
        right { set x [expr {[$outline xMax] + $gap}] }
    }
    global_route -start_incremental
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name antenna_buffer -net_name antenna_buffered
    detailed_placement
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    global_connect
    puts "route: $pin_name takes a buffer beside its block"
}
proc route_details {reports} {
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $reports/4_route_drc.rpt -verbose 1
    set_thread_count $::env(STAGE_THREADS)
    check_antennas -report_file $reports/4_route_antennas.txt
}
proc mend_antennas {block dbu reports} {
    for {set round 1} {$round <= 3 && [antenna_nets $reports/4_route_antennas.txt] > 0} {incr round} {
        puts "route: antenna round $round for [antenna_nets $reports/4_route_antennas.txt] nets"
        if {$round > 1} {
            foreach pin_name [antenna_block_pins $reports/4_route_antennas.txt] {
                buffer_block_pin $block $dbu $pin_name $::env(ANTENNA_BUFFER_CELL) $::env(MACRO_HALO)
            }
        }
        repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
        global_connect
        route_details $reports
    }
}
mend_antennas $block $dbu $reports

# checks
check_supplies
check_macros $block [expr {round($::env(RECEIVER_X) * $dbu)}] [expr {[[$block getDieArea] yMax] / 2}]
check_constrained

# the database first, since extraction drops the router's patches
write_db $out/4_route.odb
write_def $out/4_route.def

# timing on extracted wires, maximum RC at the slow corner and minimum at the fast
proc extract_corners {out} {
    extract_parasitics -ext_model_file $::env(RCX_RULES_SLOW)
    write_spef $out/4_route.ss.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES_FAST)
    write_spef $out/4_route.ff.spef
    read_spef -corner ss $out/4_route.ss.spef
    read_spef -corner ff $out/4_route.ff.spef
}
extract_corners $out

# The router takes the receiver's quarter for an obstruction and marks every pin on
# the notch edges against it; the sign-off checker does not, so they are counted apart.
set file [open $reports/4_route_drc.rpt]
set markers [split [string map [list "violation type:" \x01] [read $file]] \x01]
close $file
set notch 0
set other 0
foreach marker [lrange $markers 1 end] {
    if {[regexp {obstruction:\s*\n} $marker] && [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $marker -> x1 y1 x2 y2]
            && (abs($x2 - $::env(RECEIVER_X)) < 0.01 || abs($y2 - [[$block getDieArea] yMax] / 2.0 / $dbu) < 0.01)} {
        incr notch
    } else {
        incr other
    }
}
puts "route: $other router violations, and $notch between notch pins and the receiver's quarter"

report_stage_timing $reports/4_route
