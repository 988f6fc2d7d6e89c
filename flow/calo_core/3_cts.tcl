set scripts [file dirname [info script]]
source $scripts/checks.tcl
source $scripts/loads.tcl
source $scripts/reports.tcl
source $scripts/clocks.tcl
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

# clock trees of clk and axi_aclk
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# axi_aclk against clk
# Transfers between the two clocks are timed, so the AXI tree, which is far the
# smaller, waits at its root for the mean latency of the core clock's registers.
set target [register_latency clk ss]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set delays $::env(CLOCK_DELAY_CELLS)
set root [get_nets -of_objects [get_ports axi_aclk]]
set root_loads [get_pins -of_objects $root -filter "direction == input"]
set box [[$block findBTerm axi_aclk] getBBox]
set at [list [expr {double([$box xMax]) / $dbu + 10}] [expr {double([$box yMin]) / $dbu}]]
delay_to_target axi_aclk $root_loads [list register_latency axi_aclk ss] $target $tolerance $delays $at

# macro clock pins against the registers
# The tree takes the SRAMs' clock pins as registers beside the partitions' pins,
# which it starts early by the partitions' own tree; an SRAM pin that comes early
# gets delay stages of its own. A partition's pin counts with the clock tree
# delay inside it, as its view gives it.
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"] -filter "name =~ clk*"] {
    set name [string map {. _ / _} [get_full_name $pin]]
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    set at [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    delay_to_target $name [list $pin] [list clock_pin_latency $pin clk ss] $target $tolerance $delays $at
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(PART_MASTER)"] -filter "name == clk"] {
    set name [string map {. _ / _} [get_full_name $pin]]
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    set at [list [expr {double([$box xMin]) / $dbu - 10}] [expr {double([$box yMin]) / $dbu}]]
    delay_to_target $name [list $pin] [list clock_pin_latency $pin clk ss $::env(PART_LIB)] $target $tolerance $delays $at
}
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
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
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
