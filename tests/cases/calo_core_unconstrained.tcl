# the placed core level timed with its clocks alone, without the port budgets
# says: the constraints leave paths untimed
source flow/calo_core/checks.tcl
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/calo_core/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty build/ecal_part/views/ecal_part_ss.lib
read_db build/calo_core/2_place.odb
create_clock -name clk -period 12.475 [get_ports clk]
create_clock -name axi_aclk -period 24.95 [get_ports axi_aclk]
check_constrained
