set scripts [file dirname [info script]]
source $scripts/checks.tcl
source $scripts/reports.tcl
set out $::env(RESULTS_DIR)
set ::clock_tree_built 0

# design at the slow and fast corners
define_corners ss ff
read_liberty -corner ss $::env(LIB_SLOW)
read_liberty -corner ff $::env(LIB_FAST)
read_db $out/2_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# clock tree
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(CTS_ARGS)

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# limits, with the scan enable freed so that its tree is buffered
unset_case_analysis [get_ports $::env(CASE_PORTS)]
repair_design

# setup in functional mode at both corners. The scan enable is a constant in
# both modes of sign-off, so its paths to the scan flops get no setup repair.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(SETUP_REPAIR_ARGS)

# hold, with the scan enable freed so that the shift paths get their hold cells
unset_case_analysis [get_ports $::env(CASE_PORTS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# legal placement
detailed_placement
check_placement -verbose
global_connect

# timing in functional mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_reports 3_cts

# checks
check_supplies
check_constrained

write_db $out/3_cts.odb
write_def $out/3_cts.def
