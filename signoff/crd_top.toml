include = "signoff/crd_top.limits.toml"
design = "designs/crd_top.json"

[files]
synth = "build/flow_top/orfs/results/asap7/crd_top/base/1_2_yosys.v"
odb = "build/flow_top/orfs/results/asap7/crd_top/base/6_final.odb"
gds = "build/flow_top/orfs/results/asap7/crd_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/crd_top/crd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/crd_top/crd_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "crd_tile"
lef = "build/flow_tile/abstract/crd_tile.lef"
gds = "build/flow_tile/orfs/results/asap7/crd_tile/base/6_final.gds"
report = "build/flow_tile/signoff/report.json"
lib = { slow = "build/flow_tile/abstract/crd_tile_slow.lib", fast = "build/flow_tile/abstract/crd_tile_fast.lib", typical = "build/flow_tile/abstract/crd_tile_typical.lib" }

# the specification counts each SRAM at 2 mW; the tiles count with their own run's power
[power]
macro_mw.fakeram_256x64 = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched after placement, and the tiles' chains are stitched in their own layouts"

# clocks and resets: a driver, no budget
[[timing.port]]
name = ["clk", "tck", "rst_n", "trst_n"]
driver = "BUFx4_ASAP7_75t_R"

# the streams in scan shift keep their functional budgets
[[timing.port]]
name = "ev_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports in mission mode, held to a budget that leaves the tiles their 550 ps
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# clock-domain crossings and asynchronous inputs, as the specification gives them
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "trst_n", "u_tap.test_mode", "u_tap.mbist_start", "u_mbist.done", "u_mbist.fail"]
reason = "in scan shift every synchronizer stage is a chain link and shifts with the chain; nothing crosses between the clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start", "u_mbist.done"]
reason = "BIST start crosses into clk and done back into tck through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "the fail bits are held once done is set and are captured in tck only after done has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage", "u_reset_sync.released"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ingress.ev_ready"]
reason = "the asserted reset clears ev_ready at once, so that no word is taken while the logic behind it resets; ev_ready rises only from the synchronized reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n is the TAP's asynchronous reset; the interface chapter (Resets) requires it low at power-up and released while tck is low and tms is 1, so the controller starts in Test-Logic-Reset and stays there"

[[crossing]]
scheme = "other"
from = ["u_tap.test_mode", "rst_n"]
reason = "test_mode is set by SCAN_MODE before a scan test and stays constant through it; with it set, rst_n reaches the clk registers past the synchronizer, driven by the tester; in mission mode test_mode is 0 from the TAP reset that the interface chapter (Resets) requires at power-up, trst_n low"
