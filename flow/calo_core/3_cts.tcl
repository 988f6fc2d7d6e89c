set scripts [file dirname [info script]]
source $scripts/checks.tcl
source $scripts/loads.tcl
source $scripts/reports.tcl
source $scripts/clocks.tcl
source $scripts/clock_plan.tcl
source /opt/signoff/sdc.tcl
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set ::clock_tree_built 0

# design at the slow and fast corners; the SRAMs have a typical view only
define_corners ss ff
read_liberty -corner ss $::env(LIB_SLOW)
read_liberty -corner ff $::env(LIB_FAST)
read_liberty -corner ss $::env(SRAM_LIB)
read_liberty -corner ff $::env(SRAM_LIB)
read_liberty -corner ss $::env(PART_LIB)
read_liberty -corner ff $::env(PART_LIB_FAST)
read_db $out/2_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# planned trunks and branches, then the leaf trees in two passes: behind the
# gates first, so that the second pass balances each branch through its gates
set plan [read_clock_plan $::env(CLOCK_PLAN)]
build_clock_plan $block $dbu $plan $::env(PART_MASTER) $::env(SRAM_MASTER)
create_ndr -name CLOCK_TRUNK -spacing {met3:met5 *2}
foreach row $plan { assign_ndr -ndr CLOCK_TRUNK -net [plan_net [dict get $row stage]] }

# The tree builder fits each leaf tree to the cell that drives its net, and in
# one call the trees of all branch ends to each other, so a change of one end's
# cell moved its own tree and others by a level (run 1020). Every branch end
# therefore drives its net as one cell while the trees are built, and takes
# its cell from the table back after, as the trims swap it later.
set end_cells {}
foreach row [plan_ends $plan] {
    if {[dict get $row levels] eq "block"} continue
    set stage [dict get $row stage]
    dict set end_cells $stage [dict get $row cell]
    unset_dont_touch [get_cells $stage]
    replace_cell [get_cells $stage] $::env(CTS_END_CELL)
}
detailed_placement
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(CTS_ARGS) \
    -clk_nets [gated_clock_nets $plan $block]
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(CTS_ARGS) \
    -clk_nets [end_clock_nets $plan]
dict for {stage cell} $end_cells {
    replace_cell [get_cells $stage] $cell
    set_dont_touch [get_cells $stage]
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
report_branches $plan $block $::env(PART_LIB) $reports/3_cts_branches.txt
detailed_placement

# port budgets against the built tree
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing $reports/3_cts_tree

# repair at both corners: the test ports are freed for the limits of their trees,
# and the scan enable for timing too, so that the shift paths get their hold cells
unset_case_analysis [get_ports $::env(CASE_PORTS)]
limit_partition_loads
repair_design
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_timing -setup -setup_margin $::env(TREE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# legal placement
detailed_placement
check_placement -verbose
global_connect

# timing in functional mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing $reports/3_cts

# checks
check_supplies
check_macros $block [expr {round($::env(RECEIVER_X) * $dbu)}] [expr {[[$block getDieArea] yMax] / 2}]
check_constrained

write_db $out/3_cts.odb
write_def $out/3_cts.def
