include = "signoff/ecal_part.limits.toml"
design = "designs/ecal_part_eco.json"

# the electron-rule ECO on the signed-off routed partition
[files]
synth = "build/eco/ecal_part/synth.v"
def = "build/eco/ecal_part/6_eco.def"
gds = "build/eco/ecal_part/6_eco.gds"

[frozen]
start = "build/ecal_part/5_finish.def"
keep = ["pins", "outline", "placement"]
except = [
    "_12272_", "_18361_", "_18362_", "_18363_", "_18364_", "_18365_", "_18366_", "_18367_",
    "_18368_", "_18369_", "_18370_", "_18371_", "_18372_", "_18373_", "_18374_", "load_slew11032",
    "load_slew11728", "load_slew11729"
]
reason = "the old label cone of u_eg.electron_q, with three of its repair buffers, is replaced by the new one (reports/6_eco_changes.txt of the ECO stage)"

# cells added, removed and resized within 3% of the partition's cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / placed_cells"
max = 3.0

[[mode]]
name = "func"
sdc = ["constraints/ecal_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecal_part.shift.sdc"]

# port budgets of the RTL freeze, set again from the first flat timing and
# counted from the mean clock arrival
[[timing.port]]
name = "card_*"
modes = ["func", "shift"]
input_ns = [-0.1, 8.0]

[[timing.port]]
name = "row_below_in"
modes = ["func", "shift"]
input_ns = [-0.1, 8.0]

[[timing.port]]
name = "corner_in"
modes = ["func", "shift"]
input_ns = [-0.1, 8.0]

[[timing.port]]
name = "left_col_in"
modes = ["func", "shift"]
input_ns = [-0.1, 8.0]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [-0.1, 8.0]

[[timing.port]]
name = "top_row_out"
modes = ["func", "shift"]
output_ns = [-0.55, 8.6]

[[timing.port]]
name = "right_col_out"
modes = ["func", "shift"]
output_ns = [-0.55, 8.6]

[[timing.port]]
name = "eg_*"
modes = ["func", "shift"]
output_ns = [-0.4, 8.0]

[[timing.port]]
name = "pi0_sum"
modes = ["func", "shift"]
output_ns = [-0.2, 10.0]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# outputs at the worst load of the core level in the four placements, plus 20%
[[timing.port]]
name = "top_row_out"
modes = ["func", "shift"]
load_ff = 50.0

[[timing.port]]
name = "right_col_out"
modes = ["func", "shift"]
load_ff = 55.0

[[timing.port]]
name = "eg_card_b"
modes = ["func", "shift"]
load_ff = 65.0

[[timing.port]]
name = "eg_electron"
modes = ["func", "shift"]
load_ff = 70.0

[[timing.port]]
name = "eg_position"
modes = ["func", "shift"]
load_ff = 85.0

[[timing.port]]
name = "eg_sum"
modes = ["func", "shift"]
load_ff = 90.0

[[timing.port]]
name = "pi0_sum"
modes = ["func", "shift"]
load_ff = 75.0

[[timing.port]]
name = "scan_out"
modes = ["func", "shift"]
load_ff = 135.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# the core level's tables, around the partition in the bench
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
