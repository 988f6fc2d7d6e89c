set scripts [file dirname [info script]]
source $scripts/checks.tcl
source $scripts/reports.tcl
source $scripts/clocks.tcl
source /opt/signoff/sdc.tcl
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# design at the slow and fast corners, routed
define_corners ss ff
read_liberty -corner ss $::env(LIB_SLOW)
read_liberty -corner ff $::env(LIB_FAST)
read_liberty -corner ss $::env(SRAM_LIB)
read_liberty -corner ff $::env(SRAM_LIB)
read_liberty -corner ss $::env(PART_LIB)
read_liberty -corner ff $::env(PART_LIB_FAST)
read_db $out/4_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill
filler_placement $::env(FILL_CELLS)
global_connect

# final checks
check_placement -verbose
check_supplies
check_macros $block [expr {round($::env(RECEIVER_X) * $dbu)}] [expr {[[$block getDieArea] yMax] / 2}]
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $reports/5_finish_antennas.txt]
if {$antennas > 0} { error "finish: $antennas nets break the antenna rules" }
check_constrained

# the database and netlist first, since extraction drops the router's patches
write_db $out/5_finish.odb
write_def $out/5_finish.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS) $::env(DECAP_CELLS)] $out/5_finish.v

# parasitics at each corner: maximum RC slow, minimum fast, nominal typical
foreach {corner rules} [list ss $::env(RCX_RULES_SLOW) ff $::env(RCX_RULES_FAST) tt $::env(RCX_RULES_TYPICAL)] {
    extract_parasitics -ext_model_file $rules
    write_spef $out/5_finish.$corner.spef
}
read_spef -corner ss $out/5_finish.ss.spef
read_spef -corner ff $out/5_finish.ff.spef
report_stage_timing $reports/5_finish
with_output_to_variable limits { report_check_types -max_slew -violators }
if {[string trim $limits] ne ""} {
    puts $limits
    error "finish: slew over its limit"
}
