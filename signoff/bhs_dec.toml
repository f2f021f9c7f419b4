# Decoder partition, hardened once and placed four times at the top
include = "signoff/bhs_dec.limits.toml"
design = "designs/bhs_dec.json"

[files]
synth = "build/flow_dec/1_synth.v"
odb = "build/flow_dec/final.odb"
gds = "build/flow_dec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bhs_dec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhs_dec_shift.sdc"]

# Partition port budgets, derived in the specification (Budgets and margins): the top keeps
# 65% of the period for its channel wiring, so each partition side has 17.5% and the
# outside delay at a partition port is 82.5% of 1.111 ns. The top holds every input at
# least 10% of the period (0.111 ns) after the mean clock edge.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "llr_*"
modes = ["func", "shift"]
input_ns = [0.111, 0.917]
output_ns = [0.0, 0.917]

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.111, 0.917]
output_ns = [0.0, 0.917]

[[timing.port]]
name = "rpt_*"
modes = ["func", "shift"]
input_ns = [0.111, 0.917]
output_ns = [0.0, 0.917]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.111, 0.917]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Kit views, with our own models: the shipped fakeregfile models have the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement; scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's clock gates open on scan_en during shift, so scan_mode only completes the scan interface that the top drives into every partition"
