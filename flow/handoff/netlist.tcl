set out $::env(NETLIST_OUT)
set physical [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]
set logic_only [concat $physical $::env(DECAP_CELLS)]

# the decoupling cells stay in the netlist with supply pins, since they hold devices
read_db $::env(NETLIST_DB)
write_verilog -remove_cells $logic_only $out.v
write_verilog -include_pwr_gnd -remove_cells $physical $out.pg.v

# copy for the functional comparison with the RTL: scan outputs off
if {$::env(NETLIST_FUNCTIONAL)} {
    set block [ord::get_db_block]
    foreach port [$block getBTerms] {
        if {[string match "$::env(SCAN_OUT_PORT)*" [$port getName]]} { odb::dbBTerm_destroy $port }
    }
    write_verilog -remove_cells $logic_only $out.functional.v
}
