# the placed partition with one cell's supply pin taken off its net
# says: supply pins not on their net
source flow/ecal_part/checks.tcl
read_db build/ecal_part/2_place.odb
foreach inst [[ord::get_db_block] getInsts] {
    set supply [$inst findITerm VPWR]
    if {$supply ne "NULL"} break
}
$supply disconnect
check_supplies
