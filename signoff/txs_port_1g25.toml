# The 1.25 GHz grade of the partition (the specification, section "The 1.25 GHz
# grade"): the same RTL, laid out on release 1.0's outline and pins with its
# core clock at 800 ps
include = "signoff/txs_port_1g25.limits.toml"
name = "txs_port_1g25"
design = "build/1g25/designs/txs_port.json"

[files]
synth = "build/1g25/txs_port/synth.v"
def = "build/1g25/txs_port/final.def"
gds = "build/1g25/txs_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txs_port_1g25.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_port_1g25.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties scan_out low"
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or other test-mode logic; the port keeps the test ports alike at both levels for the chip's test controller"


# the 1.15 GHz layout of the same sources is the start: the grade keeps its
# outline, pins and pin order, which are release 1.0's
[frozen]
start = "build/txs_port/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz grade is a drop-in for the 1.15 GHz partition: the same outline, pins and pin order, laid out again inside them"
