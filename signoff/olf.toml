# Sign-off configuration of olf: the implementation's part. The specification's limits are in the locked file.
include = ["signoff/olf.limits.toml", "signoff/olf_power.toml"]
design = "design.json"
patience = 3

# clk and hclk come from one tester source, in phase, in shift. olf_func.sdc bounds every path between
# them as a crossing, so they stay unrelated there.
related_clocks = [["clk", "hclk"]]

[files]
synth = "build/olf/synth/olf.v"
def = "build/olf/eco/olf.def"
gds = "build/olf/final/olf.gds"

# Seven-layer stack, derived from the kit at build time
[platform]
lef = ["build/stack/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# Extraction rules of the seven-layer stack: the kit's nine-layer rules misread the derived LEF
[[corner]]
name = "SS"
rcx = "build/stack/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/stack/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/stack/rcx_patterns.rules"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/olf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olf_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# The locked limits give scan_in no functional budget; it is held to the pixel input's.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.38]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in shift; rst_n is held high by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_ack_hclk", "u_regs.cfg_first", "u_regs.cfg_req_clk", "u_regs.evt_ack_hclk", "u_regs.evt_req_clk"]
reason = "request, acknowledge and first-request flag of the four-phase handshakes between clk and hclk, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_held"]
to = ["u_regs.cfg_fields_clk"]
reason = "configuration copy, held stable while the acknowledge is high; the core loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.evt_held"]
to = ["u_regs.evt_data"]
reason = "event word, held stable while the request is high; the register block loads it on the synchronized request"

# AHB-Lite inputs that no register reads
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[7]", "hwdata[15]", "hwdata[18]", "hwdata[19]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[0] only tells SEQ from NONSEQ, which a slave without wait states does not need, and no register has bits at these hwdata positions"
