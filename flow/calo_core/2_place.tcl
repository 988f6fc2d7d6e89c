set scripts [file dirname [info script]]
source $scripts/checks.tcl
source $scripts/scan.tcl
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

# first global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan chains by location
scan_stitch $block $::env(SCAN_CHAINS) "$::env(SCAN_IN_PORT)\[%d\]" "$::env(SCAN_OUT_PORT)\[%d\]" \
    $::env(SCAN_LANE_HEIGHT)

# port buffers; the ports under case analysis take theirs by hand
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
foreach port $::env(CASE_PORTS) {
    set pin [$block findBTerm $port]
    set box [$pin getBBox]
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [[$pin getNet] getName] \
        -location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# placement repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation $::env(TIE_SEPARATION) $::env(TIE_LOW_PORT)
repair_tie_fanout -separation $::env(TIE_SEPARATION) $::env(TIE_HIGH_PORT)

# legal placement
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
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
