# the placed partition with a memory macro fixed across the die's corner
# says: check_macros: .* outside the core
source flow/ecal_part/checks.tcl
read_db build/ecal_part/2_place.odb
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
set block [ord::get_db_block]
set macro [odb::dbInst_create $block [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8] u_stray]
$macro setLocation -10000 -10000
$macro setPlacementStatus FIRM
check_macros
