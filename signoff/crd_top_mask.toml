include = "signoff/crd_top.limits.toml"
name = "crd_top_mask"
design = "designs/crd_top_mask.json"

# the seed mask is a metal-only change on release 1.2's routed top: the patched
# top RTL is resynthesised for equiv, and the ECO stage rewires spare cells
[files]
synth = "build/eco_mask/synth/results/asap7/crd_top/base/1_2_yosys.v"
odb = "build/eco_mask/orfs/results/asap7/crd_top/mask/6_final.odb"
gds = "build/eco_mask/orfs/results/asap7/crd_top/mask/6_final.gds"

[frozen]
start = "build/flow_top/orfs/results/asap7/crd_top/base/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the seed mask is made in metal on the spare cells of release 1.2's top; its changed nets are routed on M2 to M5 with every other wire held, and the old wires of two changed nets reached V5 and M6"

# no cell added, removed, resized or moved, since the base layers are fixed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "rerouted_nets"
value = "nets_rerouted"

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

# the rest as release 1.2's top (signoff/crd_top.toml)
[power]
macro_mw.fakeram_256x64 = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched after placement, and the tiles' chains are stitched in their own layouts"

[[timing.port]]
name = ["clk", "tck", "rst_n", "trst_n"]
driver = "BUFx4_ASAP7_75t_R"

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

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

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
