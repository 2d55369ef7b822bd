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
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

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
# While the chains shift, the functional outputs and the forwarded clocks toggle with the flops
# behind them and the tester masks them. They carry the scan outputs' 3 ns against test_clk, so
# that every output keeps a delay in shift mode, and their hold window closes 0.2 ns before the
# mean register clock, because the phy_ctl registers are clocked early for pin timing and the
# pclk registers hang on a short tree of their own. The limits give port budgets for func only.
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [3.0, 3.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["phy_ctl_*", "cap_t*", "trg_rec_*", "prdata", "pready", "pslverr", "irq", "cap_clk", "trg_clk"]
modes = ["shift"]
output_ns = [0.2, 3.0]

# Scan outputs in func mode
# Nothing outside reads them in func mode. The second func SDC gives each half its chain
# clock's period against the mean arrival (0.5 ns on clk_lane chains, more on the others).
[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.5]

# phy_ctl registers
# The phy_ctl outputs count from the clk_lane pin, so their 16 registers hang on a leaf of their
# own near the clk_lane root and are clocked well ahead of the clk_lane mean.
[[timing.offset]]
name = ["g_lane*.u_lane_frontend.slip*", "g_lane*.u_lane_frontend.precode_enable*"]
reason = "the phy_ctl registers are clocked early from their own leaf for the pin-timed west outputs"

# Ports that the interface specification leaves unused
[[allow]]
what = "constant_output"
names = ["cap_tuser[17]", "cap_tuser[18]", "cap_tuser[19]", "cap_tuser[20]", "cap_tuser[21]",
         "cap_tuser[22]", "cap_tuser[23]", "cap_tuser[24]", "cap_tuser[25]", "cap_tuser[26]",
         "cap_tuser[27]", "cap_tuser[28]", "cap_tuser[29]", "cap_tuser[30]", "cap_tuser[31]"]
reason = "cap_tuser bits 31:17 are specified as zero on every beat"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so paddr[1:0] is ignored"

[[allow]]
what = "unread_input"
names = ["pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]",
         "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]",
         "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]",
         "pwdata[31]"]
reason = "no writable register field lies above bit 12"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "g_lane[0].u_lane_frontend.rst", "irq_level", "request"]
reason = "two-flop synchronizers: the APB request and acknowledge toggles, the irq level and the lane reset into pclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_rst_n_sync.g_stage[*].u_flop"]
reason = "rst_n is synchronized on both edges by two clk_lane flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clock_reset.u_presetn_sync.g_stage[*].u_flop"]
reason = "presetn is synchronized on both edges by two pclk flops"

[[crossing]]
scheme = "qualified"
from = ["acknowledge_error", "acknowledge_read_data"]
to = ["pslverr", "prdata"]
reason = "the reply is held in clk_log until the acknowledge toggle has crossed into pclk"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_write_data"]
reason = "the request is held in pclk until the request toggle has crossed into clk_log"
