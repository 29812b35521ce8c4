# cec_engine sign-off configuration

include = "signoff/cec_engine.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_aclk"]]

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
