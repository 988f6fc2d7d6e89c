# the placed core level with ECAL table 3 moved into the receiver's quarter
# says: reaches into the receiver's quarter
source flow/calo_core/checks.tcl
read_db build/calo_core/2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [$block findInst u_ecal_table3.u_macro]
$table setPlacementStatus PLACED
$table setLocation [expr {1500 * $dbu}] [expr {1600 * $dbu}]
check_macros $block [expr {1190 * $dbu}] [expr {[[$block getDieArea] yMax] / 2}]
