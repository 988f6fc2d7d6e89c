include = "signoff/ecal_part.limits.toml"
design = "designs/ecal_part.json"

[files]
synth = "build/ecal_part/synth.v"
def = "build/ecal_part/5_finish.def"
gds = "build/ecal_part/5_finish.gds"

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
