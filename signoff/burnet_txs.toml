include = ["signoff/burnet_txs.limits.toml", "signoff/burnet_txs.bumps.toml"]
design = "design.json"

[files]
synth = "build/burnet_txs/synth.v"
def = "build/burnet_txs/final.def"
gds = "build/burnet_txs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/burnet_txs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/burnet_txs.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/fakeram_32x46.v"]

[[macro]]
name = "txs_port"
lef = "build/txs_port/views/txs_port.lef"
gds = "build/txs_port/final.gds"
lib = { slow = "build/txs_port/views/txs_port_ss.lib", typical = "build/txs_port/views/txs_port_tt.lib", fast = "build/txs_port/views/txs_port_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dep*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tsu_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan segments on different clock trees: after the top's hclk and core_clk segments and after each partition's chain"
