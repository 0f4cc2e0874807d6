include = "signoff/htf_slice.limits.toml"
design = "designs/htf_slice.json"

[files]
synth = "build/htf_slice/synth.v"
odb = "build/htf_slice/final.odb"
gds = "build/htf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/htf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htf_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[allow]]
what = "constant_output"
names = ["cand_data[17]", "cand_data[37]"]
reason = "bit 4 of each candidate slot's column field; the field is 5 bits wide for up to 20 columns, and with 16 columns that bit is always 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, stitched after global placement and reordered by clock leaf after the clock tree; the RTL ties scan_out low"

# PORT BUDGETS
# Set in the functional SDC from the routed top's hops in all eight
# placements, with margin.
[[timing.port]]
name = ["rst_n", "vote_valid", "vote_word*", "slice_id*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [-0.02, 0.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.02, 0.45]

[[timing.port]]
name = ["cand_data*"]
modes = ["func"]
output_ns = [-0.03, 0.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.02, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["cand_data*"]
modes = ["shift"]
output_ns = [-0.03, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0
