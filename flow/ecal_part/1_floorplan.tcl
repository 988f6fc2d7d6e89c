set scripts [file dirname [info script]]
source $scripts/checks.tcl
source $scripts/scan.tcl
set out $::env(RESULTS_DIR)

# design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_liberty $::env(LIB_SLOW)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# outline and rows
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# scan flops
set block [ord::get_db_block]
scan_swap $block $::env(SCAN_ENABLE_PORT)

# pins
source $scripts/pins.tcl

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME)

# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

# power grid: rails on met1, straps on met4 as pins for the level above
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_STRAP_LAYER)
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $::env(PDN_STRAP_LAYER) -width $::env(PDN_STRAP_WIDTH) \
    -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid core -layers [list met1 $::env(PDN_STRAP_LAYER)]
pdngen

# checks
check_supplies
check_macros
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
