set scripts [file dirname [info script]]
source $scripts/checks.tcl
source $scripts/reports.tcl
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# design at the slow and fast corners, with its clock tree
define_corners ss ff
read_liberty -corner ss $::env(LIB_SLOW)
read_liberty -corner ff $::env(LIB_FAST)
read_db $out/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# global route, with room kept on the crowded lower layers for the detailed router
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/4_route_congestion.rpt
estimate_parasitics -global_routing

# repair on global routes, setup in functional mode as in the tree stage
unset_case_analysis [get_ports $::env(CASE_PORTS)]
repair_design
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(SETUP_REPAIR_ARGS)
unset_case_analysis [get_ports $::env(CASE_PORTS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# antennas
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_antennas -report_file $reports/4_route_antennas_global.txt

# decoupling ahead of detailed routing, near the clock tree's leaves and the
# neighbor stage first
source $scripts/../decap/place.tcl
set block [ord::get_db_block]
set decap_report [place_decaps $block [list clock [clock_leaves $block] \
    neighbor [registers_matching $block u_neighbor*]] {} DECAP_]
set file [open $reports/4_route_decap.txt w]
puts $file [join $decap_report "\n"]
close $file
puts [join $decap_report "\n"]
global_connect
check_placement -verbose

# timing on global routes
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
stage_reports 4_route_global

# detailed route on the partition's own layers
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/4_route_drc.rpt -verbose 1
check_antennas -report_file $reports/4_route_antennas.txt

# checks
check_supplies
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

# routed repair, only of what extraction shows missed at either corner (setup,
# hold, or a slew or capacitance over its limit), for up to three rounds, since
# a buffer for slew can cost setup on its path
for {set round 1} {$round <= 3} {incr round} {
    set missed {}
    foreach scene [sta::scenes] {
        if {[sta::worst_slack_scene $scene max] < 0} { dict set missed setup 1 }
        if {[sta::worst_slack_scene $scene min] < 0} { dict set missed hold 1 }
    }
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
    if {[string trim $limits] ne ""} { dict set missed limits 1 }
    if {![dict size $missed]} break
    puts "route: routed repair round $round of [join [dict keys $missed] {, }]"
    if {[dict exists $missed setup]} { repair_timing -setup }
    unset_case_analysis [get_ports $::env(CASE_PORTS)]
    if {[dict exists $missed limits]} { repair_design }
    if {[dict exists $missed hold]} { repair_timing -hold }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $reports/4_route_drc.rpt -verbose 1
    check_placement -verbose
    global_connect
    write_db $out/4_route.odb
    write_def $out/4_route.def
    extract_corners $out
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}
stage_reports 4_route
