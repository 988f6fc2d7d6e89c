# abstract views for the level above, one corner a session so that each view
# keeps its own clock-to-output
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__$::env(VIEW_LIB_CORNER).lib
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

# the block owns met1 to met4 over its whole outline
if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
