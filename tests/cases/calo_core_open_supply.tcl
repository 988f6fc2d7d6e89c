# the placed core level with the supply pin of ECAL table 0 taken off its net
# says: supply pins off their net
source flow/calo_core/checks.tcl
read_db build/calo_core/2_place.odb
[[[ord::get_db_block] findInst u_ecal_table0.u_macro] findITerm vccd1] disconnect
check_supplies
