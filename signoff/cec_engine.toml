# cec_engine sign-off configuration

include = "signoff/cec_engine.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_aclk"]]
# About 90,000 cells and nine SRAMs: each tool gets four times its default time-out
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan ports stand in the RTL, and the chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis, and the kit's scan flops shift only with scan_en high"

# Reset synchronisers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_aresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchroniser in the domain that it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the tester drives both resets in step with the shift clocks"

# Ports that the functional budgets leave out
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "axi_aresetn"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 15

# The block's share of the chip's IR-drop limit, since the levels' drops add
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Netlist structure that the function needs
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a chain segment for half a cycle where the chain passes from one clock domain to the other"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are word-aligned and at most 20 bits wide, so the byte-offset address bits, the top data byte and its strobe carry nothing"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so the low response bit is always zero"
