set scripts [file dirname [info script]]
source $scripts/checks.tcl
source $scripts/scan.tcl
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# design
read_liberty $::env(LIB_SLOW)
read_db $out/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# first global placement, weighted by timing; the placer's trial buffers and
# sizes are not kept, since the repair below buffers the nets that break a limit
global_placement -timing_driven -keep_resize_below_overflow $::env(GPL_KEEP_OVERFLOW) \
    -density $::env(PLACE_DENSITY)

# scan chains by location
scan_stitch $block $::env(SCAN_CHAINS) "$::env(SCAN_IN_PORT)\[%d\]" "$::env(SCAN_OUT_PORT)\[%d\]" \
    $::env(SCAN_LANE_HEIGHT)

# port buffers and the scan enable tree: the test ports are constants in every
# mode, so buffering and repair see their loads only with the case analysis lifted
unset_case_analysis [get_ports $::env(CASE_PORTS)]
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# placement repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation $::env(TIE_SEPARATION) $::env(TIE_LOW_PORT)
repair_tie_fanout -separation $::env(TIE_SEPARATION) $::env(TIE_HIGH_PORT)

# the constraints again, for their case analysis
read_sdc $::env(SDC_FILE)

# legal placement
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
detailed_placement
improve_placement
check_placement -verbose
global_connect

# timing at the slow corner on placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/2_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/2_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_place_limits.txt
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_wns -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_design_area
}
puts $summary
set file [open $reports/2_place_summary.txt w]
puts $file $summary
close $file

# checks
check_supplies
check_macros
check_constrained

write_db $out/2_place.odb
write_def $out/2_place.def
write_verilog $out/2_place.v

# netlist for the functional comparison with the RTL: scan outputs off, taps left out
foreach port [$block getBTerms] {
    if {[string match "$::env(SCAN_OUT_PORT)*" [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog -remove_cells $::env(TAP_CELL_NAME) $out/2_place.functional.v
