# Top level: distributor, collector, fitter, ranker and four decoder partitions
include = "signoff/bhs_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow_top/1_synth.v"
odb = "build/flow_top/final.odb"
gds = "build/flow_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bhs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhs_top_shift.sdc"]

[[macro]]
name = "bhs_dec"
lef = "build/flow_dec/views/bhs_dec.lef"
gds = "build/flow_dec/final.gds"
lib = { slow = "build/flow_dec/views/bhs_dec_slow.lib", typical = "build/flow_dec/views/bhs_dec_typical.lib", fast = "build/flow_dec/views/bhs_dec_fast.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement; scan_out is tied low in the RTL"

# Shift mode: the shift SDC cuts every path from and to the stream and AXI4-Lite ports, so
# no path is timed against these budgets. The entries only check that the delays it sets on
# those ports (from the interface SDC that both modes read) still cover the functional budgets
[[timing.port]]
name = "s_axis_soft_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "m_axis_rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Supply feed points: a bump array over the block
# Written by flow/top/power_sources.py: one bump a rail every 25 um, the rails staggered by half a pitch
[power]
sources.VDD = [["M9", 10.392, 6.25], ["M9", 10.392, 31.25], ["M9", 10.392, 56.25], ["M9", 10.392, 81.25], ["M9", 10.392, 106.25], ["M9", 10.392, 131.25], ["M9", 10.392, 156.25], ["M9", 10.392, 181.25], ["M9", 10.392, 206.25], ["M9", 10.392, 231.25], ["M9", 10.392, 256.25], ["M9", 10.392, 281.25], ["M9", 10.392, 306.25], ["M9", 10.392, 331.25], ["M9", 10.392, 356.25], ["M9", 10.392, 381.25], ["M9", 10.392, 406.25], ["M9", 10.392, 431.25], ["M9", 28.392, 6.25], ["M9", 28.392, 31.25], ["M9", 28.392, 56.25], ["M9", 28.392, 81.25], ["M9", 28.392, 106.25], ["M9", 28.392, 131.25], ["M9", 28.392, 156.25], ["M9", 28.392, 181.25], ["M9", 28.392, 206.25], ["M9", 28.392, 231.25], ["M9", 28.392, 256.25], ["M9", 28.392, 281.25], ["M9", 28.392, 306.25], ["M9", 28.392, 331.25], ["M9", 28.392, 356.25], ["M9", 28.392, 381.25], ["M9", 28.392, 406.25], ["M9", 28.392, 431.25], ["M9", 58.392, 6.25], ["M9", 58.392, 31.25], ["M9", 58.392, 56.25], ["M9", 58.392, 81.25], ["M9", 58.392, 106.25], ["M9", 58.392, 131.25], ["M9", 58.392, 156.25], ["M9", 58.392, 181.25], ["M9", 58.392, 206.25], ["M9", 58.392, 231.25], ["M9", 58.392, 256.25], ["M9", 58.392, 281.25], ["M9", 58.392, 306.25], ["M9", 58.392, 331.25], ["M9", 58.392, 356.25], ["M9", 58.392, 381.25], ["M9", 58.392, 406.25], ["M9", 58.392, 431.25], ["M9", 82.392, 6.25], ["M9", 82.392, 31.25], ["M9", 82.392, 56.25], ["M9", 82.392, 81.25], ["M9", 82.392, 106.25], ["M9", 82.392, 131.25], ["M9", 82.392, 156.25], ["M9", 82.392, 181.25], ["M9", 82.392, 206.25], ["M9", 82.392, 231.25], ["M9", 82.392, 256.25], ["M9", 82.392, 281.25], ["M9", 82.392, 306.25], ["M9", 82.392, 331.25], ["M9", 82.392, 356.25], ["M9", 82.392, 381.25], ["M9", 82.392, 406.25], ["M9", 82.392, 431.25], ["M9", 106.392, 6.25], ["M9", 106.392, 31.25], ["M9", 106.392, 56.25], ["M9", 106.392, 81.25], ["M9", 106.392, 106.25], ["M9", 106.392, 131.25], ["M9", 106.392, 156.25], ["M9", 106.392, 181.25], ["M9", 106.392, 206.25], ["M9", 106.392, 231.25], ["M9", 106.392, 256.25], ["M9", 106.392, 281.25], ["M9", 106.392, 306.25], ["M9", 106.392, 331.25], ["M9", 106.392, 356.25], ["M9", 106.392, 381.25], ["M9", 106.392, 406.25], ["M9", 106.392, 431.25], ["M9", 130.392, 6.25], ["M9", 130.392, 31.25], ["M9", 130.392, 56.25], ["M9", 130.392, 81.25], ["M9", 130.392, 106.25], ["M9", 130.392, 131.25], ["M9", 130.392, 156.25], ["M9", 130.392, 181.25], ["M9", 130.392, 206.25], ["M9", 130.392, 231.25], ["M9", 130.392, 256.25], ["M9", 130.392, 281.25], ["M9", 130.392, 306.25], ["M9", 130.392, 331.25], ["M9", 130.392, 356.25], ["M9", 130.392, 381.25], ["M9", 130.392, 406.25], ["M9", 130.392, 431.25], ["M9", 154.392, 6.25], ["M9", 154.392, 31.25], ["M9", 154.392, 56.25], ["M9", 154.392, 81.25], ["M9", 154.392, 106.25], ["M9", 154.392, 131.25], ["M9", 154.392, 156.25], ["M9", 154.392, 181.25], ["M9", 154.392, 206.25], ["M9", 154.392, 231.25], ["M9", 154.392, 256.25], ["M9", 154.392, 281.25], ["M9", 154.392, 306.25], ["M9", 154.392, 331.25], ["M9", 154.392, 356.25], ["M9", 154.392, 381.25], ["M9", 154.392, 406.25], ["M9", 154.392, 431.25], ["M9", 178.392, 6.25], ["M9", 178.392, 31.25], ["M9", 178.392, 56.25], ["M9", 178.392, 81.25], ["M9", 178.392, 106.25], ["M9", 178.392, 131.25], ["M9", 178.392, 156.25], ["M9", 178.392, 181.25], ["M9", 178.392, 206.25], ["M9", 178.392, 231.25], ["M9", 178.392, 256.25], ["M9", 178.392, 281.25], ["M9", 178.392, 306.25], ["M9", 178.392, 331.25], ["M9", 178.392, 356.25], ["M9", 178.392, 381.25], ["M9", 178.392, 406.25], ["M9", 178.392, 431.25], ["M9", 208.392, 6.25], ["M9", 208.392, 31.25], ["M9", 208.392, 56.25], ["M9", 208.392, 81.25], ["M9", 208.392, 106.25], ["M9", 208.392, 131.25], ["M9", 208.392, 156.25], ["M9", 208.392, 181.25], ["M9", 208.392, 206.25], ["M9", 208.392, 231.25], ["M9", 208.392, 256.25], ["M9", 208.392, 281.25], ["M9", 208.392, 306.25], ["M9", 208.392, 331.25], ["M9", 208.392, 356.25], ["M9", 208.392, 381.25], ["M9", 208.392, 406.25], ["M9", 208.392, 431.25], ["M9", 232.392, 6.25], ["M9", 232.392, 31.25], ["M9", 232.392, 56.25], ["M9", 232.392, 81.25], ["M9", 232.392, 106.25], ["M9", 232.392, 131.25], ["M9", 232.392, 156.25], ["M9", 232.392, 181.25], ["M9", 232.392, 206.25], ["M9", 232.392, 231.25], ["M9", 232.392, 256.25], ["M9", 232.392, 281.25], ["M9", 232.392, 306.25], ["M9", 232.392, 331.25], ["M9", 232.392, 356.25], ["M9", 232.392, 381.25], ["M9", 232.392, 406.25], ["M9", 232.392, 431.25], ["M9", 256.392, 6.25], ["M9", 256.392, 31.25], ["M9", 256.392, 56.25], ["M9", 256.392, 81.25], ["M9", 256.392, 106.25], ["M9", 256.392, 131.25], ["M9", 256.392, 156.25], ["M9", 256.392, 181.25], ["M9", 256.392, 206.25], ["M9", 256.392, 231.25], ["M9", 256.392, 256.25], ["M9", 256.392, 281.25], ["M9", 256.392, 306.25], ["M9", 256.392, 331.25], ["M9", 256.392, 356.25], ["M9", 256.392, 381.25], ["M9", 256.392, 406.25], ["M9", 256.392, 431.25], ["M9", 280.392, 6.25], ["M9", 280.392, 31.25], ["M9", 280.392, 56.25], ["M9", 280.392, 81.25], ["M9", 280.392, 106.25], ["M9", 280.392, 131.25], ["M9", 280.392, 156.25], ["M9", 280.392, 181.25], ["M9", 280.392, 206.25], ["M9", 280.392, 231.25], ["M9", 280.392, 256.25], ["M9", 280.392, 281.25], ["M9", 280.392, 306.25], ["M9", 280.392, 331.25], ["M9", 280.392, 356.25], ["M9", 280.392, 381.25], ["M9", 280.392, 406.25], ["M9", 280.392, 431.25], ["M9", 304.392, 6.25], ["M9", 304.392, 31.25], ["M9", 304.392, 56.25], ["M9", 304.392, 81.25], ["M9", 304.392, 106.25], ["M9", 304.392, 131.25], ["M9", 304.392, 156.25], ["M9", 304.392, 181.25], ["M9", 304.392, 206.25], ["M9", 304.392, 231.25], ["M9", 304.392, 256.25], ["M9", 304.392, 281.25], ["M9", 304.392, 306.25], ["M9", 304.392, 331.25], ["M9", 304.392, 356.25], ["M9", 304.392, 381.25], ["M9", 304.392, 406.25], ["M9", 304.392, 431.25], ["M9", 328.392, 6.25], ["M9", 328.392, 31.25], ["M9", 328.392, 56.25], ["M9", 328.392, 81.25], ["M9", 328.392, 106.25], ["M9", 328.392, 131.25], ["M9", 328.392, 156.25], ["M9", 328.392, 181.25], ["M9", 328.392, 206.25], ["M9", 328.392, 231.25], ["M9", 328.392, 256.25], ["M9", 328.392, 281.25], ["M9", 328.392, 306.25], ["M9", 328.392, 331.25], ["M9", 328.392, 356.25], ["M9", 328.392, 381.25], ["M9", 328.392, 406.25], ["M9", 328.392, 431.25], ["M9", 358.392, 6.25], ["M9", 358.392, 31.25], ["M9", 358.392, 56.25], ["M9", 358.392, 81.25], ["M9", 358.392, 106.25], ["M9", 358.392, 131.25], ["M9", 358.392, 156.25], ["M9", 358.392, 181.25], ["M9", 358.392, 206.25], ["M9", 358.392, 231.25], ["M9", 358.392, 256.25], ["M9", 358.392, 281.25], ["M9", 358.392, 306.25], ["M9", 358.392, 331.25], ["M9", 358.392, 356.25], ["M9", 358.392, 381.25], ["M9", 358.392, 406.25], ["M9", 358.392, 431.25], ["M9", 382.392, 6.25], ["M9", 382.392, 31.25], ["M9", 382.392, 56.25], ["M9", 382.392, 81.25], ["M9", 382.392, 106.25], ["M9", 382.392, 131.25], ["M9", 382.392, 156.25], ["M9", 382.392, 181.25], ["M9", 382.392, 206.25], ["M9", 382.392, 231.25], ["M9", 382.392, 256.25], ["M9", 382.392, 281.25], ["M9", 382.392, 306.25], ["M9", 382.392, 331.25], ["M9", 382.392, 356.25], ["M9", 382.392, 381.25], ["M9", 382.392, 406.25], ["M9", 382.392, 431.25], ["M9", 406.392, 6.25], ["M9", 406.392, 31.25], ["M9", 406.392, 56.25], ["M9", 406.392, 81.25], ["M9", 406.392, 106.25], ["M9", 406.392, 131.25], ["M9", 406.392, 156.25], ["M9", 406.392, 181.25], ["M9", 406.392, 206.25], ["M9", 406.392, 231.25], ["M9", 406.392, 256.25], ["M9", 406.392, 281.25], ["M9", 406.392, 306.25], ["M9", 406.392, 331.25], ["M9", 406.392, 356.25], ["M9", 406.392, 381.25], ["M9", 406.392, 406.25], ["M9", 406.392, 431.25], ["M9", 430.392, 6.25], ["M9", 430.392, 31.25], ["M9", 430.392, 56.25], ["M9", 430.392, 81.25], ["M9", 430.392, 106.25], ["M9", 430.392, 131.25], ["M9", 430.392, 156.25], ["M9", 430.392, 181.25], ["M9", 430.392, 206.25], ["M9", 430.392, 231.25], ["M9", 430.392, 256.25], ["M9", 454.392, 6.25], ["M9", 454.392, 31.25], ["M9", 454.392, 56.25], ["M9", 454.392, 81.25], ["M9", 454.392, 106.25], ["M9", 454.392, 131.25], ["M9", 454.392, 156.25], ["M9", 454.392, 181.25], ["M9", 454.392, 206.25], ["M9", 454.392, 231.25], ["M9", 454.392, 256.25], ["M9", 478.392, 6.25], ["M9", 478.392, 31.25], ["M9", 478.392, 56.25], ["M9", 478.392, 81.25], ["M9", 478.392, 106.25], ["M9", 478.392, 131.25], ["M9", 478.392, 156.25], ["M9", 478.392, 181.25], ["M9", 478.392, 206.25], ["M9", 478.392, 231.25], ["M9", 478.392, 256.25], ["M9", 508.392, 6.25], ["M9", 508.392, 31.25], ["M9", 508.392, 56.25], ["M9", 508.392, 81.25], ["M9", 508.392, 106.25], ["M9", 508.392, 131.25], ["M9", 508.392, 156.25], ["M9", 508.392, 181.25], ["M9", 508.392, 206.25], ["M9", 508.392, 231.25], ["M9", 508.392, 256.25], ["M9", 532.392, 6.25], ["M9", 532.392, 31.25], ["M9", 532.392, 56.25], ["M9", 532.392, 81.25], ["M9", 532.392, 106.25], ["M9", 532.392, 131.25], ["M9", 532.392, 156.25], ["M9", 532.392, 181.25], ["M9", 532.392, 206.25], ["M9", 532.392, 231.25], ["M9", 532.392, 256.25], ["M9", 556.392, 6.25], ["M9", 556.392, 31.25], ["M9", 556.392, 56.25], ["M9", 556.392, 81.25], ["M9", 556.392, 106.25], ["M9", 556.392, 131.25], ["M9", 556.392, 156.25], ["M9", 556.392, 181.25], ["M9", 556.392, 206.25], ["M9", 556.392, 231.25], ["M9", 556.392, 256.25], ["M9", 580.392, 6.25], ["M9", 580.392, 31.25], ["M9", 580.392, 56.25], ["M9", 580.392, 81.25], ["M9", 580.392, 106.25], ["M9", 580.392, 131.25], ["M9", 580.392, 156.25], ["M9", 580.392, 181.25], ["M9", 580.392, 206.25], ["M9", 580.392, 231.25], ["M9", 580.392, 256.25], ["M9", 604.392, 6.25], ["M9", 604.392, 31.25], ["M9", 604.392, 56.25], ["M9", 604.392, 81.25], ["M9", 604.392, 106.25], ["M9", 604.392, 131.25], ["M9", 604.392, 156.25], ["M9", 604.392, 181.25], ["M9", 604.392, 206.25], ["M9", 604.392, 231.25], ["M9", 604.392, 256.25], ["M9", 628.392, 6.25], ["M9", 628.392, 31.25], ["M9", 628.392, 56.25], ["M9", 628.392, 81.25], ["M9", 628.392, 106.25], ["M9", 628.392, 131.25], ["M9", 628.392, 156.25], ["M9", 628.392, 181.25], ["M9", 628.392, 206.25], ["M9", 628.392, 231.25], ["M9", 628.392, 256.25], ["M9", 658.392, 6.25], ["M9", 658.392, 31.25], ["M9", 658.392, 56.25], ["M9", 658.392, 81.25], ["M9", 658.392, 106.25], ["M9", 658.392, 131.25], ["M9", 658.392, 156.25], ["M9", 658.392, 181.25], ["M9", 658.392, 206.25], ["M9", 658.392, 231.25], ["M9", 658.392, 256.25], ["M9", 682.392, 6.25], ["M9", 682.392, 31.25], ["M9", 682.392, 56.25], ["M9", 682.392, 81.25], ["M9", 682.392, 106.25], ["M9", 682.392, 131.25], ["M9", 682.392, 156.25], ["M9", 682.392, 181.25], ["M9", 682.392, 206.25], ["M9", 682.392, 231.25], ["M9", 682.392, 256.25]]
sources.VSS = [["M9", 19.392, 18.75], ["M9", 19.392, 43.75], ["M9", 19.392, 68.75], ["M9", 19.392, 93.75], ["M9", 19.392, 118.75], ["M9", 19.392, 143.75], ["M9", 19.392, 168.75], ["M9", 19.392, 193.75], ["M9", 19.392, 218.75], ["M9", 19.392, 243.75], ["M9", 19.392, 268.75], ["M9", 19.392, 293.75], ["M9", 19.392, 318.75], ["M9", 19.392, 343.75], ["M9", 19.392, 368.75], ["M9", 19.392, 393.75], ["M9", 19.392, 418.75], ["M9", 43.392, 18.75], ["M9", 43.392, 43.75], ["M9", 43.392, 68.75], ["M9", 43.392, 93.75], ["M9", 43.392, 118.75], ["M9", 43.392, 143.75], ["M9", 43.392, 168.75], ["M9", 43.392, 193.75], ["M9", 43.392, 218.75], ["M9", 43.392, 243.75], ["M9", 43.392, 268.75], ["M9", 43.392, 293.75], ["M9", 43.392, 318.75], ["M9", 43.392, 343.75], ["M9", 43.392, 368.75], ["M9", 43.392, 393.75], ["M9", 43.392, 418.75], ["M9", 67.392, 18.75], ["M9", 67.392, 43.75], ["M9", 67.392, 68.75], ["M9", 67.392, 93.75], ["M9", 67.392, 118.75], ["M9", 67.392, 143.75], ["M9", 67.392, 168.75], ["M9", 67.392, 193.75], ["M9", 67.392, 218.75], ["M9", 67.392, 243.75], ["M9", 67.392, 268.75], ["M9", 67.392, 293.75], ["M9", 67.392, 318.75], ["M9", 67.392, 343.75], ["M9", 67.392, 368.75], ["M9", 67.392, 393.75], ["M9", 67.392, 418.75], ["M9", 91.392, 18.75], ["M9", 91.392, 43.75], ["M9", 91.392, 68.75], ["M9", 91.392, 93.75], ["M9", 91.392, 118.75], ["M9", 91.392, 143.75], ["M9", 91.392, 168.75], ["M9", 91.392, 193.75], ["M9", 91.392, 218.75], ["M9", 91.392, 243.75], ["M9", 91.392, 268.75], ["M9", 91.392, 293.75], ["M9", 91.392, 318.75], ["M9", 91.392, 343.75], ["M9", 91.392, 368.75], ["M9", 91.392, 393.75], ["M9", 91.392, 418.75], ["M9", 121.392, 18.75], ["M9", 121.392, 43.75], ["M9", 121.392, 68.75], ["M9", 121.392, 93.75], ["M9", 121.392, 118.75], ["M9", 121.392, 143.75], ["M9", 121.392, 168.75], ["M9", 121.392, 193.75], ["M9", 121.392, 218.75], ["M9", 121.392, 243.75], ["M9", 121.392, 268.75], ["M9", 121.392, 293.75], ["M9", 121.392, 318.75], ["M9", 121.392, 343.75], ["M9", 121.392, 368.75], ["M9", 121.392, 393.75], ["M9", 121.392, 418.75], ["M9", 145.392, 18.75], ["M9", 145.392, 43.75], ["M9", 145.392, 68.75], ["M9", 145.392, 93.75], ["M9", 145.392, 118.75], ["M9", 145.392, 143.75], ["M9", 145.392, 168.75], ["M9", 145.392, 193.75], ["M9", 145.392, 218.75], ["M9", 145.392, 243.75], ["M9", 145.392, 268.75], ["M9", 145.392, 293.75], ["M9", 145.392, 318.75], ["M9", 145.392, 343.75], ["M9", 145.392, 368.75], ["M9", 145.392, 393.75], ["M9", 145.392, 418.75], ["M9", 169.392, 18.75], ["M9", 169.392, 43.75], ["M9", 169.392, 68.75], ["M9", 169.392, 93.75], ["M9", 169.392, 118.75], ["M9", 169.392, 143.75], ["M9", 169.392, 168.75], ["M9", 169.392, 193.75], ["M9", 169.392, 218.75], ["M9", 169.392, 243.75], ["M9", 169.392, 268.75], ["M9", 169.392, 293.75], ["M9", 169.392, 318.75], ["M9", 169.392, 343.75], ["M9", 169.392, 368.75], ["M9", 169.392, 393.75], ["M9", 169.392, 418.75], ["M9", 193.392, 18.75], ["M9", 193.392, 43.75], ["M9", 193.392, 68.75], ["M9", 193.392, 93.75], ["M9", 193.392, 118.75], ["M9", 193.392, 143.75], ["M9", 193.392, 168.75], ["M9", 193.392, 193.75], ["M9", 193.392, 218.75], ["M9", 193.392, 243.75], ["M9", 193.392, 268.75], ["M9", 193.392, 293.75], ["M9", 193.392, 318.75], ["M9", 193.392, 343.75], ["M9", 193.392, 368.75], ["M9", 193.392, 393.75], ["M9", 193.392, 418.75], ["M9", 217.392, 18.75], ["M9", 217.392, 43.75], ["M9", 217.392, 68.75], ["M9", 217.392, 93.75], ["M9", 217.392, 118.75], ["M9", 217.392, 143.75], ["M9", 217.392, 168.75], ["M9", 217.392, 193.75], ["M9", 217.392, 218.75], ["M9", 217.392, 243.75], ["M9", 217.392, 268.75], ["M9", 217.392, 293.75], ["M9", 217.392, 318.75], ["M9", 217.392, 343.75], ["M9", 217.392, 368.75], ["M9", 217.392, 393.75], ["M9", 217.392, 418.75], ["M9", 241.392, 18.75], ["M9", 241.392, 43.75], ["M9", 241.392, 68.75], ["M9", 241.392, 93.75], ["M9", 241.392, 118.75], ["M9", 241.392, 143.75], ["M9", 241.392, 168.75], ["M9", 241.392, 193.75], ["M9", 241.392, 218.75], ["M9", 241.392, 243.75], ["M9", 241.392, 268.75], ["M9", 241.392, 293.75], ["M9", 241.392, 318.75], ["M9", 241.392, 343.75], ["M9", 241.392, 368.75], ["M9", 241.392, 393.75], ["M9", 241.392, 418.75], ["M9", 271.392, 18.75], ["M9", 271.392, 43.75], ["M9", 271.392, 68.75], ["M9", 271.392, 93.75], ["M9", 271.392, 118.75], ["M9", 271.392, 143.75], ["M9", 271.392, 168.75], ["M9", 271.392, 193.75], ["M9", 271.392, 218.75], ["M9", 271.392, 243.75], ["M9", 271.392, 268.75], ["M9", 271.392, 293.75], ["M9", 271.392, 318.75], ["M9", 271.392, 343.75], ["M9", 271.392, 368.75], ["M9", 271.392, 393.75], ["M9", 271.392, 418.75], ["M9", 295.392, 18.75], ["M9", 295.392, 43.75], ["M9", 295.392, 68.75], ["M9", 295.392, 93.75], ["M9", 295.392, 118.75], ["M9", 295.392, 143.75], ["M9", 295.392, 168.75], ["M9", 295.392, 193.75], ["M9", 295.392, 218.75], ["M9", 295.392, 243.75], ["M9", 295.392, 268.75], ["M9", 295.392, 293.75], ["M9", 295.392, 318.75], ["M9", 295.392, 343.75], ["M9", 295.392, 368.75], ["M9", 295.392, 393.75], ["M9", 295.392, 418.75], ["M9", 319.392, 18.75], ["M9", 319.392, 43.75], ["M9", 319.392, 68.75], ["M9", 319.392, 93.75], ["M9", 319.392, 118.75], ["M9", 319.392, 143.75], ["M9", 319.392, 168.75], ["M9", 319.392, 193.75], ["M9", 319.392, 218.75], ["M9", 319.392, 243.75], ["M9", 319.392, 268.75], ["M9", 319.392, 293.75], ["M9", 319.392, 318.75], ["M9", 319.392, 343.75], ["M9", 319.392, 368.75], ["M9", 319.392, 393.75], ["M9", 319.392, 418.75], ["M9", 343.392, 18.75], ["M9", 343.392, 43.75], ["M9", 343.392, 68.75], ["M9", 343.392, 93.75], ["M9", 343.392, 118.75], ["M9", 343.392, 143.75], ["M9", 343.392, 168.75], ["M9", 343.392, 193.75], ["M9", 343.392, 218.75], ["M9", 343.392, 243.75], ["M9", 343.392, 268.75], ["M9", 343.392, 293.75], ["M9", 343.392, 318.75], ["M9", 343.392, 343.75], ["M9", 343.392, 368.75], ["M9", 343.392, 393.75], ["M9", 343.392, 418.75], ["M9", 367.392, 18.75], ["M9", 367.392, 43.75], ["M9", 367.392, 68.75], ["M9", 367.392, 93.75], ["M9", 367.392, 118.75], ["M9", 367.392, 143.75], ["M9", 367.392, 168.75], ["M9", 367.392, 193.75], ["M9", 367.392, 218.75], ["M9", 367.392, 243.75], ["M9", 367.392, 268.75], ["M9", 367.392, 293.75], ["M9", 367.392, 318.75], ["M9", 367.392, 343.75], ["M9", 367.392, 368.75], ["M9", 367.392, 393.75], ["M9", 367.392, 418.75], ["M9", 391.392, 18.75], ["M9", 391.392, 43.75], ["M9", 391.392, 68.75], ["M9", 391.392, 93.75], ["M9", 391.392, 118.75], ["M9", 391.392, 143.75], ["M9", 391.392, 168.75], ["M9", 391.392, 193.75], ["M9", 391.392, 218.75], ["M9", 391.392, 243.75], ["M9", 391.392, 268.75], ["M9", 391.392, 293.75], ["M9", 391.392, 318.75], ["M9", 391.392, 343.75], ["M9", 391.392, 368.75], ["M9", 391.392, 393.75], ["M9", 391.392, 418.75], ["M9", 421.392, 18.75], ["M9", 421.392, 43.75], ["M9", 421.392, 68.75], ["M9", 421.392, 93.75], ["M9", 421.392, 118.75], ["M9", 421.392, 143.75], ["M9", 421.392, 168.75], ["M9", 421.392, 193.75], ["M9", 421.392, 218.75], ["M9", 421.392, 243.75], ["M9", 421.392, 268.75], ["M9", 421.392, 293.75], ["M9", 421.392, 318.75], ["M9", 421.392, 343.75], ["M9", 421.392, 368.75], ["M9", 421.392, 393.75], ["M9", 421.392, 418.75], ["M9", 445.392, 18.75], ["M9", 445.392, 43.75], ["M9", 445.392, 68.75], ["M9", 445.392, 93.75], ["M9", 445.392, 118.75], ["M9", 445.392, 143.75], ["M9", 445.392, 168.75], ["M9", 445.392, 193.75], ["M9", 445.392, 218.75], ["M9", 445.392, 243.75], ["M9", 469.392, 18.75], ["M9", 469.392, 43.75], ["M9", 469.392, 68.75], ["M9", 469.392, 93.75], ["M9", 469.392, 118.75], ["M9", 469.392, 143.75], ["M9", 469.392, 168.75], ["M9", 469.392, 193.75], ["M9", 469.392, 218.75], ["M9", 469.392, 243.75], ["M9", 493.392, 18.75], ["M9", 493.392, 43.75], ["M9", 493.392, 68.75], ["M9", 493.392, 93.75], ["M9", 493.392, 118.75], ["M9", 493.392, 143.75], ["M9", 493.392, 168.75], ["M9", 493.392, 193.75], ["M9", 493.392, 218.75], ["M9", 493.392, 243.75], ["M9", 517.392, 18.75], ["M9", 517.392, 43.75], ["M9", 517.392, 68.75], ["M9", 517.392, 93.75], ["M9", 517.392, 118.75], ["M9", 517.392, 143.75], ["M9", 517.392, 168.75], ["M9", 517.392, 193.75], ["M9", 517.392, 218.75], ["M9", 517.392, 243.75], ["M9", 541.392, 18.75], ["M9", 541.392, 43.75], ["M9", 541.392, 68.75], ["M9", 541.392, 93.75], ["M9", 541.392, 118.75], ["M9", 541.392, 143.75], ["M9", 541.392, 168.75], ["M9", 541.392, 193.75], ["M9", 541.392, 218.75], ["M9", 541.392, 243.75], ["M9", 571.392, 18.75], ["M9", 571.392, 43.75], ["M9", 571.392, 68.75], ["M9", 571.392, 93.75], ["M9", 571.392, 118.75], ["M9", 571.392, 143.75], ["M9", 571.392, 168.75], ["M9", 571.392, 193.75], ["M9", 571.392, 218.75], ["M9", 571.392, 243.75], ["M9", 595.392, 18.75], ["M9", 595.392, 43.75], ["M9", 595.392, 68.75], ["M9", 595.392, 93.75], ["M9", 595.392, 118.75], ["M9", 595.392, 143.75], ["M9", 595.392, 168.75], ["M9", 595.392, 193.75], ["M9", 595.392, 218.75], ["M9", 595.392, 243.75], ["M9", 619.392, 18.75], ["M9", 619.392, 43.75], ["M9", 619.392, 68.75], ["M9", 619.392, 93.75], ["M9", 619.392, 118.75], ["M9", 619.392, 143.75], ["M9", 619.392, 168.75], ["M9", 619.392, 193.75], ["M9", 619.392, 218.75], ["M9", 619.392, 243.75], ["M9", 643.392, 18.75], ["M9", 643.392, 43.75], ["M9", 643.392, 68.75], ["M9", 643.392, 93.75], ["M9", 643.392, 118.75], ["M9", 643.392, 143.75], ["M9", 643.392, 168.75], ["M9", 643.392, 193.75], ["M9", 643.392, 218.75], ["M9", 643.392, 243.75], ["M9", 667.392, 18.75], ["M9", 667.392, 43.75], ["M9", 667.392, 68.75], ["M9", 667.392, 93.75], ["M9", 667.392, 118.75], ["M9", 667.392, 143.75], ["M9", 667.392, 168.75], ["M9", 667.392, 193.75], ["M9", 667.392, 218.75], ["M9", 667.392, 243.75], ["M9", 691.392, 18.75], ["M9", 691.392, 43.75], ["M9", 691.392, 68.75], ["M9", 691.392, 93.75], ["M9", 691.392, 118.75], ["M9", 691.392, 143.75], ["M9", 691.392, 168.75], ["M9", 691.392, 193.75], ["M9", 691.392, 218.75], ["M9", 691.392, 243.75]]

[[allow]]
what = "constant_output"
names = ["m_axis_rpt_tdata[0]", "m_axis_rpt_tdata[1]", "m_axis_rpt_tdata[2]", "m_axis_rpt_tdata[3]", "m_axis_rpt_tdata[4]", "m_axis_rpt_tdata[5]", "m_axis_rpt_tdata[6]", "m_axis_rpt_tdata[7]", "m_axis_rpt_tdata[8]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "bits 8 to 0 of both block-report words are reserved and sent as 0, and the AXI4-Lite slave answers only OKAY or SLVERR, whose low response bit is 0 (Lengthwise-BHS interfaces, block reports and AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axis_soft_tdata[120]", "s_axis_soft_tdata[121]", "s_axis_soft_tdata[122]", "s_axis_soft_tdata[123]", "s_axis_soft_tdata[124]", "s_axis_soft_tdata[125]", "s_axis_soft_tdata[126]", "s_axis_soft_tdata[127]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot[0]", "s_axil_awprot[1]", "s_axil_awprot[2]", "s_axil_arprot[0]", "s_axil_arprot[1]", "s_axil_arprot[2]"]
reason = "the soft stream carries 40 samples in bits 119 to 0; registers are word-aligned, and awprot and arprot are ignored (Lengthwise-BHS interfaces, soft-data stream and AXI4-Lite)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.meta_reg"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters through a two-flop synchronizer, whose output the core takes as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_ctl_pin_sync.meta_reg"]
modes = ["func"]
reason = "the control reset pin is asynchronous and enters through a two-flop synchronizer in the clk domain, which holds the divider and the control domain's release"
