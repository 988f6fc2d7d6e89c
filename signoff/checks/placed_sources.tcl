# A placed level's netlist and wire estimates, standing in for its sign-off
# netlist and extracted parasitics until a whole sign-off run exists
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(CELL_LIB)
read_def $::env(PLACED_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement -spef_file $::env(SOURCE_SPEF)

# cells without signal pins stay out of the netlist, as in sign-off's
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] ni {POWER GROUND}} }]
        if {1 ni $signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(SOURCE_NETLIST)
