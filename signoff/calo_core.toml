include = "signoff/calo_core.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/calo_core/synth.v"
def = "build/calo_core/5_finish.def"
gds = "build/calo_core/5_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/calo_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/calo_core.shift.sdc"]

# ports outside their own mode's budgets: the scan ports in func, idle there, and
# the functional ports in shift, each at the budget it has in the other mode
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "card_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "hcal_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "nbr_*"
modes = ["shift"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 11.2]
output_ns = [0.0, 11.2]

# the hardened partition, placed four times
[[macro]]
name = "ecal_part"
lef = "build/ecal_part/views/ecal_part.lef"
gds = "build/ecal_part/5_finish.gds"
lib = { slow = "build/ecal_part/views/ecal_part_ss.lib", typical = "build/ecal_part/views/ecal_part_tt.lib", fast = "build/ecal_part/views/ecal_part_ff.lib" }

# the six tables; the run's copy of the abstract gives the inputs an antenna gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/calo_core/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_*_table*.u_macro/addr0*", "u_*_table*.u_macro/addr1*", "u_*_table*.u_macro/wmask0*"]
reason = "the macro's Liberty limits these pins to 0.04 ns of slew, which no cell of the kit drives; the constraints bound them with the design's slew limit"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released and asserted through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "scan_mode takes both resets straight from their pins, which stay still while the chains shift"

# AXI addresses
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word-wide and the register map ignores address bits 1:0 (interface specification, Register map)"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, each where a chain passes from axi_aclk registers to clk registers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the core level's chains stitched after global placement with their lockup latches"
