set scripts [file dirname [info script]]
source $scripts/checks.tcl
source $scripts/reports.tcl
source $scripts/clocks.tcl
source $scripts/clock_plan.tcl
source $scripts/routed.tcl
source /opt/signoff/sdc.tcl
source $::env(ROUTED_REPAIR)
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# routed design at the slow and fast corners
define_corners ss ff
read_liberty -corner ss $::env(LIB_SLOW)
read_liberty -corner ff $::env(LIB_FAST)
read_liberty -corner ss $::env(SRAM_LIB)
read_liberty -corner ff $::env(SRAM_LIB)
read_liberty -corner ss $::env(PART_LIB)
read_liberty -corner ff $::env(PART_LIB_FAST)
read_db $out/4_route.odb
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
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/4_repair_drc.rpt -verbose 1]
set plan [read_clock_plan $::env(CLOCK_PLAN)]
set budgets [read_budget_table $::env(BUDGET_TABLE)]

# timing on the flow's extraction, maximum RC at the slow corner and minimum at the fast
proc extract_corners {out} {
    extract_parasitics -ext_model_file $::env(RCX_RULES_SLOW)
    write_spef $out/4_repair.ss.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES_FAST)
    write_spef $out/4_repair.ff.spef
    read_spef -corner ss $out/4_repair.ss.spef
    read_spef -corner ff $out/4_repair.ff.spef
}

# The routed limits stand below the constraints' by the gap between this
# extraction and the sign-off extraction.
proc routed_limits {} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set_max_transition $::env(ROUTED_MAX_SLEW) [current_design]
}

proc figures {} {
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    list [worst_slack -max -scene ss] [worst_slack -min -scene ff] [regexp -all -line {VIOLATED} $limits]
}

extract_corners $out
routed_limits
report_stage_timing $reports/4_repair_before

# partition ends, and the core ends that take partition outputs, trimmed on this
# extraction until each lands within the tolerance of its aim, each round
# routing only the nets of the changed cells
set file [open $reports/4_repair_trim.txt w]
puts $file "(ns on the flow's extraction at ss: the core registers' mean, the aim, the end's registers before and after)"
set driver_cells [lsearch -all -inline -regexp $::env(CLOCK_TRIM_CELLS) {buf_(12|16)$|clkbuf_16$}]
for {set round 1} {$round <= $::env(ROUTED_TRIM_ROUNDS)} {incr round} {
    set leads [partition_leads $plan $block $::env(PART_LIB)]
    set offsets [end_offsets $plan $block $::env(PARTITION_LEADS) $::env(CLOCK_AHEAD) $::env(PART_LIB)]
    set off [tcl::mathfunc::max {*}[lmap {stage value} $offsets { expr {abs($value)} }]]
    puts $file [format "round %d: leads %s, furthest end %.3f from its aim; core ends off their aim %s" $round \
        [join [dict values [dict map {part lead} $leads { format %.3f $lead }]] " "] $off \
        [join [lmap {stage value} $offsets { expr {[string match *part* $stage] ? [continue] : [format "%s %+.3f" $stage $value]} }] ", "]]
    if {$off <= $::env(ROUTED_LEAD_TOLERANCE) && $round > 1} break
    global_route -start_incremental
    set changed [trim_ends_on_extraction $plan $block $::env(PARTITION_LEADS) $::env(CLOCK_AHEAD) \
        $::env(CLOCK_TRIM_PAD_CELLS) $driver_cells $::env(CLOCK_TRIM_CELLS) $::env(CLOCK_TRIM_SLEW) \
        $::env(PART_LIB) $file]
    if {![llength $changed]} {
        global_route -end_incremental
        break
    }
    lassign [route_changed_cells $block $changed $::env(DECAP_CELLS) $route_args] removed moved
    puts $file "round $round: [join $changed { }] changed in place, $removed decap cells removed,\
        [llength $moved] cells legalized[expr {[llength $moved] ? " ([join $moved { }])" : ""}]"
    if {[set faults [layout_wiring_faults]] > 0} { error "repair: $faults wiring faults after the trim" }
    extract_corners $out
    routed_limits
}
puts $file [format "after the trim: leads %s" [join [dict values [dict map {part lead} \
    [partition_leads $plan $block $::env(PART_LIB)] { format %.3f $lead }]] " "]]
close $file

# hold cells stand by the pins that need them: a delay cell on a long net hands
# its delay to a cell by the net's loads
set long [delay_cells_on_long_nets $block $::env(DELAY_CELL_PATTERN) $::env(DELAY_NET_LENGTH)]
set file [open $reports/4_repair_delay_cells.txt w]
puts $file "delay cells driving a net over $::env(DELAY_NET_LENGTH) um: [llength $long]"
foreach entry $long { puts $file [format "%-50s %-40s %8.1f" {*}$entry] }
if {[llength $long]} {
    global_route -start_incremental
    set changed [move_delays_to_loads $block $long $::env(DELAY_NET_DRIVER)]
    lassign [route_changed_cells $block $changed $::env(DECAP_CELLS) $route_args] removed moved
    puts $file "moved to their loads: [join $changed { }], $removed decap cells removed, [llength $moved] cells legalized"
    if {[set faults [layout_wiring_faults]] > 0} { error "repair: $faults wiring faults after moving delay cells" }
    extract_corners $out
    routed_limits
}
close $file

# Partition ports under the budget floor early get a delay cell on the core
# side. The repair rounds' hold margin applies to register ends only, and these
# ports stood under the floor with hold met.
set rows [partition_budget_rows $budgets $::env(PART_MASTER) $::env(PART_LIB) $::env(PART_LIB_FAST)]
set budget_cells [delay_short_budgets $block $rows $::env(ROUTED_BUDGET_FLOOR) sky130_fd_sc_hd__dlygate4sd1_1]
if {[llength $budget_cells]} {
    global_route -start_incremental
    route_changed_cells $block $budget_cells $::env(DECAP_CELLS) $route_args $budget_cells
    if {[set faults [layout_wiring_faults]] > 0} { error "repair: $faults wiring faults after the budget delay cells" }
    extract_corners $out
    routed_limits
}

# repair rounds on the failing items only; a round that costs a partition budget,
# or setup where it mended a limit, is taken back
set file [open $reports/4_repair_rounds.txt w]
puts $file [format "%-6s %-34s %-38s %8s %8s %6s %8s  %s" round found changes setup hold limits budget verdict]
set rows [partition_budget_rows $budgets $::env(PART_MASTER) $::env(PART_LIB) $::env(PART_LIB_FAST)]
lassign [figures] setup hold limits
set budget [worst_budget $rows]
puts $file [format "%-6s %-34s %-38s %8.3f %8.3f %6d %8.3f" start - - $setup $hold $limits $budget]
for {set round 1} {$round <= $::env(ROUTED_REPAIR_ROUNDS)} {incr round} {
    set found [format "setup %d, hold %d, limits %d" [expr {$setup < $::env(SETUP_SLACK_MARGIN) ? 1 : 0}] \
        [expr {$hold < 0 ? 1 : 0}] $limits]
    if {$setup >= 0 && $hold >= 0 && $limits == 0} break
    set before [cell_snapshot $block]
    layout_trial_begin
    routed_repair_round $::env(SETUP_SLACK_MARGIN) $::env(ROUTED_HOLD_MARGIN) $::env(RCX_RULES_SLOW) $route_args \
        $::env(ROUTED_SLEW_MARGIN)
    extract_corners $out
    routed_limits
    set new_rows [partition_budget_rows $budgets $::env(PART_MASTER) $::env(PART_LIB) $::env(PART_LIB_FAST)]
    lassign [figures] new_setup new_hold new_limits
    set new_budget [worst_budget $new_rows]
    set keep 1
    if {$new_budget < min($budget, $::env(ROUTED_BUDGET_FLOOR))} { set keep 0 }
    if {$new_setup < min($setup, 0)} { set keep 0 }
    if {$new_limits >= $limits && $new_setup <= $setup && $new_hold <= $hold} { set keep 0 }
    set changes [cell_changes $before [cell_snapshot $block]]
    puts $file [format "%-6d %-34s %-38s %8.3f %8.3f %6d %8.3f  %s" $round $found \
        [join [dict values [dict map {kind count} $changes { format "%s %d" $kind $count }]] ", "] \
        $new_setup $new_hold $new_limits $new_budget [expr {$keep ? "kept" : "taken back"}]]
    layout_trial_end $keep
    if {!$keep} {
        extract_corners $out
        routed_limits
        break
    }
    lassign [list $new_rows $new_setup $new_hold $new_limits $new_budget] rows setup hold limits budget
}
close $file

# budgets, branch ends and timing after the last change
set file [open $reports/4_repair_budgets.txt w]
puts $file "(ns at this level with the partition's views: worst margin of each partition's ports, late at ss and early at ff)"
dict for {key value} [budget_summary $rows] {
    puts $file [format "%-20s %8.3f  %s" $key {*}$value]
}
puts $file "delay cells on ports under the floor: [expr {[llength $budget_cells] ? [join $budget_cells { }] : "none"}]"
close $file
hold_budgets $rows $::env(ROUTED_BUDGET_FLOOR) repair
report_branches $plan $block $::env(PART_LIB) $reports/4_repair_branches.txt

# no delay cell drives a long net after the last change
set long [delay_cells_on_long_nets $block $::env(DELAY_CELL_PATTERN) $::env(DELAY_NET_LENGTH)]
set file [open $reports/4_repair_delay_cells.txt a]
puts $file "after the repair: [llength $long]"
foreach entry $long { puts $file [format "%-50s %-40s %8.1f" {*}$entry] }
close $file
if {[llength $long]} { error "repair: [llength $long] delay cells drive a net over $::env(DELAY_NET_LENGTH) um" }
report_stage_timing $reports/4_repair

write_db $out/4_repair.odb
write_def $out/4_repair.def
