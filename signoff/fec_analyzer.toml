# fec_analyzer sign-off configuration
include = "signoff/fec_analyzer.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/fec_analyzer/synth.v"
odb = "build/fec_analyzer/final.odb"
gds = "build/fec_analyzer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# scan chains are stitched in the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow; functional mode holds test_mode and scan_en low"

# Scan shift budgets
# While the chains shift, the functional outputs toggle with the flops behind them and the tester
# masks them. They carry the scan outputs' 3 ns against test_clk so that every output keeps a
# delay in shift mode. The limits give port budgets for func only.
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [3.0, 3.0]

[[timing.port]]
name = ["scan_out", "phy_ctl_*", "cap_clk", "cap_t*", "trg_clk", "trg_rec_*", "prdata", "pready", "pslverr", "irq"]
modes = ["shift"]
output_ns = [0.0, 3.0]
