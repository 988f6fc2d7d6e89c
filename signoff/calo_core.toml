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

# the board-edge window of the next chip's clock, 0.5 ns either way
[[timing.port]]
name = "nbr_north_data"
modes = ["func", "shift"]
output_ns = [-0.5, 6.8]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 11.2]
output_ns = [0.0, 11.2]

# supplies fed where the chip's core ring meets the met5 straps, at the west edge
# and at the east and notch edges
[power]
sources.VDD = [
    ["met5", 1.0, 32.64], ["met5", 1.0, 59.84], ["met5", 1.0, 87.04], ["met5", 1.0, 114.24],
    ["met5", 1.0, 141.44], ["met5", 1.0, 168.64], ["met5", 1.0, 195.84], ["met5", 1.0, 223.04],
    ["met5", 1.0, 250.24], ["met5", 1.0, 277.44], ["met5", 1.0, 304.64], ["met5", 1.0, 331.84],
    ["met5", 1.0, 359.04], ["met5", 1.0, 386.24], ["met5", 1.0, 413.44], ["met5", 1.0, 440.64],
    ["met5", 1.0, 467.84], ["met5", 1.0, 495.04], ["met5", 1.0, 522.24], ["met5", 1.0, 549.44],
    ["met5", 1.0, 576.64], ["met5", 1.0, 603.84], ["met5", 1.0, 631.04], ["met5", 1.0, 658.24],
    ["met5", 1.0, 685.44], ["met5", 1.0, 712.64], ["met5", 1.0, 739.84], ["met5", 1.0, 767.04],
    ["met5", 1.0, 794.24], ["met5", 1.0, 821.44], ["met5", 1.0, 848.64], ["met5", 1.0, 875.84],
    ["met5", 1.0, 903.04], ["met5", 1.0, 930.24], ["met5", 1.0, 957.44], ["met5", 1.0, 984.64],
    ["met5", 1.0, 1011.84], ["met5", 1.0, 1039.04], ["met5", 1.0, 1066.24], ["met5", 1.0, 1093.44],
    ["met5", 1.0, 1120.64], ["met5", 1.0, 1147.84], ["met5", 1.0, 1175.04], ["met5", 1.0, 1202.24],
    ["met5", 1.0, 1229.44], ["met5", 1.0, 1256.64], ["met5", 1.0, 1283.84], ["met5", 1.0, 1311.04],
    ["met5", 1.0, 1338.24], ["met5", 1.0, 1365.44], ["met5", 1.0, 1392.64], ["met5", 1.0, 1419.84],
    ["met5", 1.0, 1447.04], ["met5", 1.0, 1474.24], ["met5", 1.0, 1501.44], ["met5", 1.0, 1528.64],
    ["met5", 1.0, 1555.84], ["met5", 1.0, 1583.04], ["met5", 1.0, 1610.24], ["met5", 1.0, 1637.44],
    ["met5", 1.0, 1664.64], ["met5", 1.0, 1691.84], ["met5", 1.0, 1719.04], ["met5", 1.0, 1746.24],
    ["met5", 1.0, 1773.44], ["met5", 1.0, 1800.64], ["met5", 1.0, 1827.84], ["met5", 1.0, 1855.04],
    ["met5", 1.0, 1882.24], ["met5", 1.0, 1909.44], ["met5", 1.0, 1936.64], ["met5", 1.0, 1963.84],
    ["met5", 1.0, 1991.04], ["met5", 1.0, 2018.24], ["met5", 1.0, 2045.44], ["met5", 1.0, 2072.64],
    ["met5", 1.0, 2099.84], ["met5", 1.0, 2127.04], ["met5", 1.0, 2154.24], ["met5", 1.0, 2181.44],
    ["met5", 1.0, 2208.64], ["met5", 1187.4, 1120.64], ["met5", 1187.4, 1147.84], ["met5", 1187.4, 1175.04],
    ["met5", 1187.4, 1202.24], ["met5", 1187.4, 1229.44], ["met5", 1187.4, 1256.64], ["met5", 1187.4, 1283.84],
    ["met5", 1187.4, 1311.04], ["met5", 1187.4, 1338.24], ["met5", 1187.4, 1365.44], ["met5", 1187.4, 1392.64],
    ["met5", 1187.4, 1419.84], ["met5", 1187.4, 1447.04], ["met5", 1187.4, 1474.24], ["met5", 1187.4, 1501.44],
    ["met5", 1187.4, 1528.64], ["met5", 1187.4, 1555.84], ["met5", 1187.4, 1583.04], ["met5", 1187.4, 1610.24],
    ["met5", 1187.4, 1637.44], ["met5", 1187.4, 1664.64], ["met5", 1187.4, 1691.84], ["met5", 1187.4, 1719.04],
    ["met5", 1187.4, 1746.24], ["met5", 1187.4, 1773.44], ["met5", 1187.4, 1800.64], ["met5", 1187.4, 1827.84],
    ["met5", 1187.4, 1855.04], ["met5", 1187.4, 1882.24], ["met5", 1187.4, 1909.44], ["met5", 1187.4, 1936.64],
    ["met5", 1187.4, 1963.84], ["met5", 1187.4, 1991.04], ["met5", 1187.4, 2018.24], ["met5", 1187.4, 2045.44],
    ["met5", 1187.4, 2072.64], ["met5", 1187.4, 2099.84], ["met5", 1187.4, 2127.04], ["met5", 1187.4, 2154.24],
    ["met5", 1187.4, 2181.44], ["met5", 1187.4, 2208.64], ["met5", 2379.0, 32.64], ["met5", 2379.0, 59.84],
    ["met5", 2379.0, 87.04], ["met5", 2379.0, 114.24], ["met5", 2379.0, 141.44], ["met5", 2379.0, 168.64],
    ["met5", 2379.0, 195.84], ["met5", 2379.0, 223.04], ["met5", 2379.0, 250.24], ["met5", 2379.0, 277.44],
    ["met5", 2379.0, 304.64], ["met5", 2379.0, 331.84], ["met5", 2379.0, 359.04], ["met5", 2379.0, 386.24],
    ["met5", 2379.0, 413.44], ["met5", 2379.0, 440.64], ["met5", 2379.0, 467.84], ["met5", 2379.0, 495.04],
    ["met5", 2379.0, 522.24], ["met5", 2379.0, 549.44], ["met5", 2379.0, 576.64], ["met5", 2379.0, 603.84],
    ["met5", 2379.0, 631.04], ["met5", 2379.0, 658.24], ["met5", 2379.0, 685.44], ["met5", 2379.0, 712.64],
    ["met5", 2379.0, 739.84], ["met5", 2379.0, 767.04], ["met5", 2379.0, 794.24], ["met5", 2379.0, 821.44],
    ["met5", 2379.0, 848.64], ["met5", 2379.0, 875.84], ["met5", 2379.0, 903.04], ["met5", 2379.0, 930.24],
    ["met5", 2379.0, 957.44], ["met5", 2379.0, 984.64], ["met5", 2379.0, 1011.84], ["met5", 2379.0, 1039.04],
    ["met5", 2379.0, 1066.24], ["met5", 2379.0, 1093.44],
]
sources.VSS = [
    ["met5", 1.0, 19.04], ["met5", 1.0, 46.24], ["met5", 1.0, 73.44], ["met5", 1.0, 100.64],
    ["met5", 1.0, 127.84], ["met5", 1.0, 155.04], ["met5", 1.0, 182.24], ["met5", 1.0, 209.44],
    ["met5", 1.0, 236.64], ["met5", 1.0, 263.84], ["met5", 1.0, 291.04], ["met5", 1.0, 318.24],
    ["met5", 1.0, 345.44], ["met5", 1.0, 372.64], ["met5", 1.0, 399.84], ["met5", 1.0, 427.04],
    ["met5", 1.0, 454.24], ["met5", 1.0, 481.44], ["met5", 1.0, 508.64], ["met5", 1.0, 535.84],
    ["met5", 1.0, 563.04], ["met5", 1.0, 590.24], ["met5", 1.0, 617.44], ["met5", 1.0, 644.64],
    ["met5", 1.0, 671.84], ["met5", 1.0, 699.04], ["met5", 1.0, 726.24], ["met5", 1.0, 753.44],
    ["met5", 1.0, 780.64], ["met5", 1.0, 807.84], ["met5", 1.0, 835.04], ["met5", 1.0, 862.24],
    ["met5", 1.0, 889.44], ["met5", 1.0, 916.64], ["met5", 1.0, 943.84], ["met5", 1.0, 971.04],
    ["met5", 1.0, 998.24], ["met5", 1.0, 1025.44], ["met5", 1.0, 1052.64], ["met5", 1.0, 1079.84],
    ["met5", 1.0, 1107.04], ["met5", 1.0, 1134.24], ["met5", 1.0, 1161.44], ["met5", 1.0, 1188.64],
    ["met5", 1.0, 1215.84], ["met5", 1.0, 1243.04], ["met5", 1.0, 1270.24], ["met5", 1.0, 1297.44],
    ["met5", 1.0, 1324.64], ["met5", 1.0, 1351.84], ["met5", 1.0, 1379.04], ["met5", 1.0, 1406.24],
    ["met5", 1.0, 1433.44], ["met5", 1.0, 1460.64], ["met5", 1.0, 1487.84], ["met5", 1.0, 1515.04],
    ["met5", 1.0, 1542.24], ["met5", 1.0, 1569.44], ["met5", 1.0, 1596.64], ["met5", 1.0, 1623.84],
    ["met5", 1.0, 1651.04], ["met5", 1.0, 1678.24], ["met5", 1.0, 1705.44], ["met5", 1.0, 1732.64],
    ["met5", 1.0, 1759.84], ["met5", 1.0, 1787.04], ["met5", 1.0, 1814.24], ["met5", 1.0, 1841.44],
    ["met5", 1.0, 1868.64], ["met5", 1.0, 1895.84], ["met5", 1.0, 1923.04], ["met5", 1.0, 1950.24],
    ["met5", 1.0, 1977.44], ["met5", 1.0, 2004.64], ["met5", 1.0, 2031.84], ["met5", 1.0, 2059.04],
    ["met5", 1.0, 2086.24], ["met5", 1.0, 2113.44], ["met5", 1.0, 2140.64], ["met5", 1.0, 2167.84],
    ["met5", 1.0, 2195.04], ["met5", 1.0, 2222.24], ["met5", 1187.4, 1134.24], ["met5", 1187.4, 1161.44],
    ["met5", 1187.4, 1188.64], ["met5", 1187.4, 1215.84], ["met5", 1187.4, 1243.04], ["met5", 1187.4, 1270.24],
    ["met5", 1187.4, 1297.44], ["met5", 1187.4, 1324.64], ["met5", 1187.4, 1351.84], ["met5", 1187.4, 1379.04],
    ["met5", 1187.4, 1406.24], ["met5", 1187.4, 1433.44], ["met5", 1187.4, 1460.64], ["met5", 1187.4, 1487.84],
    ["met5", 1187.4, 1515.04], ["met5", 1187.4, 1542.24], ["met5", 1187.4, 1569.44], ["met5", 1187.4, 1596.64],
    ["met5", 1187.4, 1623.84], ["met5", 1187.4, 1651.04], ["met5", 1187.4, 1678.24], ["met5", 1187.4, 1705.44],
    ["met5", 1187.4, 1732.64], ["met5", 1187.4, 1759.84], ["met5", 1187.4, 1787.04], ["met5", 1187.4, 1814.24],
    ["met5", 1187.4, 1841.44], ["met5", 1187.4, 1868.64], ["met5", 1187.4, 1895.84], ["met5", 1187.4, 1923.04],
    ["met5", 1187.4, 1950.24], ["met5", 1187.4, 1977.44], ["met5", 1187.4, 2004.64], ["met5", 1187.4, 2031.84],
    ["met5", 1187.4, 2059.04], ["met5", 1187.4, 2086.24], ["met5", 1187.4, 2113.44], ["met5", 1187.4, 2140.64],
    ["met5", 1187.4, 2167.84], ["met5", 1187.4, 2195.04], ["met5", 1187.4, 2222.24], ["met5", 2379.0, 19.04],
    ["met5", 2379.0, 46.24], ["met5", 2379.0, 73.44], ["met5", 2379.0, 100.64], ["met5", 2379.0, 127.84],
    ["met5", 2379.0, 155.04], ["met5", 2379.0, 182.24], ["met5", 2379.0, 209.44], ["met5", 2379.0, 236.64],
    ["met5", 2379.0, 263.84], ["met5", 2379.0, 291.04], ["met5", 2379.0, 318.24], ["met5", 2379.0, 345.44],
    ["met5", 2379.0, 372.64], ["met5", 2379.0, 399.84], ["met5", 2379.0, 427.04], ["met5", 2379.0, 454.24],
    ["met5", 2379.0, 481.44], ["met5", 2379.0, 508.64], ["met5", 2379.0, 535.84], ["met5", 2379.0, 563.04],
    ["met5", 2379.0, 590.24], ["met5", 2379.0, 617.44], ["met5", 2379.0, 644.64], ["met5", 2379.0, 671.84],
    ["met5", 2379.0, 699.04], ["met5", 2379.0, 726.24], ["met5", 2379.0, 753.44], ["met5", 2379.0, 780.64],
    ["met5", 2379.0, 807.84], ["met5", 2379.0, 835.04], ["met5", 2379.0, 862.24], ["met5", 2379.0, 889.44],
    ["met5", 2379.0, 916.64], ["met5", 2379.0, 943.84], ["met5", 2379.0, 971.04], ["met5", 2379.0, 998.24],
    ["met5", 2379.0, 1025.44], ["met5", 2379.0, 1052.64], ["met5", 2379.0, 1079.84], ["met5", 2379.0, 1107.04],
]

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
