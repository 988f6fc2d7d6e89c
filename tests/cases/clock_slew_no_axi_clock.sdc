# bad input of the clock slew check: the AXI registers left on no clock
source constraints/calo_core.func.sdc
delete_clock [get_clocks axi_aclk]
