# The 1.25 GHz grade of the top (the specification, section "The 1.25 GHz
# grade"): laid out on release 1.0's outline and pins with its core clock at
# 800 ps, and timed on the grade's partition views
include = ["signoff/burnet_txs_1g25.limits.toml", "signoff/burnet_txs.bumps.toml"]
name = "burnet_txs_1g25"
design = "build/1g25/designs/burnet_txs.json"

[files]
synth = "build/1g25/burnet_txs/synth.v"
def = "build/1g25/burnet_txs/final.def"
gds = "build/1g25/burnet_txs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/burnet_txs_1g25.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/burnet_txs_1g25.sdc"]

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
lef = "build/1g25/txs_port/views/txs_port.lef"
gds = "build/1g25/txs_port/final.gds"
lib = { slow = "build/1g25/txs_port/views/txs_port_ss.lib", typical = "build/1g25/txs_port/views/txs_port_tt.lib", fast = "build/1g25/txs_port/views/txs_port_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "txs_port/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties scan_out low and passes the partitions' scan inputs from one partition to the next; the layout runs them through the top's flops and lockup latches"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["top_reset_n", "g_port*port_reset_n", "g_port*output_reset_n", "u_timebase.partition_lead", "u_timebase.queue_lead", "u_timebase.start_pin"]
modes = ["func"]
reason = "the synchronizer asserts the core reset asynchronously into these registers' synchronous resets; the reset lasts at least 16 core cycles with the clock running, so a register that takes the edge late is reset at the next one, and the release is synchronous"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.ack_reg", "u_bridge_core.busy_reg", "u_bridge_fabric.request_reg"]
reason = "the bridge's request, acknowledge and busy toggles, each through a two-flop synchronizer on the other side"

[[crossing]]
scheme = "reset"
from = ["u_bridge_core.ready_reg"]
reason = "the core side's out-of-reset level, through the fabric side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fabric.hold_stream", "u_bridge_fabric.hold_port", "u_bridge_fabric.hold_payload", "u_bridge_fabric.hold_op", "u_bridge_fabric.hold_lane"]
to = ["u_bridge_core.stream", "u_bridge_core.port", "u_bridge_core.payload", "u_bridge_core.op", "u_bridge_core.lane"]
reason = "the fabric side holds the request's fields until the core side has seen the request toggle through its synchronizer, which enables their capture"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.response_reg"]
to = ["u_ahb_slave.core_data", "u_ahb_slave.ctx_data"]
reason = "the core side holds its response until the fabric side has seen the acknowledge toggle through its synchronizer, which enables its capture"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_hclk"]
to = ["u_port0.scan_in"]
reason = "scan data from the top's hclk segment into u_port0's chain: in func the partition's scan multiplexers hold their functional inputs, as its RTL check proves with scan_en at 0, and in shift both clocks come from the tester's one shift clock"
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
input_ns = [0.0, 0.4]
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

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes single transfers and answers every access alike: HTRANS bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY, and the burst kind and protection attributes change nothing"




# the 1.15 GHz top of the same sources is the start: the grade keeps its
# outline, pins and pin order, which are release 1.0's
[frozen]
start = "build/burnet_txs/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz grade is a drop-in for the 1.15 GHz top: the same outline, pins and pin order, laid out again inside them"
