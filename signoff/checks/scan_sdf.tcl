# delays of a routed level for the scan flush, from its netlist and extracted
# parasitics at one corner, with the shift constraints

read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdf -divider / -digits 4 -compute_unused_arcs $::env(SDF)
