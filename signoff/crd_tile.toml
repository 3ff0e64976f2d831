include = "signoff/crd_tile.limits.toml"
design = "designs/crd_tile.json"

[[macro]]
name = "fakeram_256x64"

[files]
synth = "build/flow_tile/orfs/results/asap7/crd_tile/base/1_2_yosys.v"
odb = "build/flow_tile/orfs/results/asap7/crd_tile/base/6_final.odb"
gds = "build/flow_tile/orfs/results/asap7/crd_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/crd_tile/crd_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/crd_tile/crd_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# port budgets of the tile, from the clocking section of the specification
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# spine inputs: the least of each group's minimum is the top's guarantee, from
# the earliest top flop that launches it
[[timing.port]]
name = ["rst", "evb_valid", "grow_start", "disp_load"]
input_ns = [0.045, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = ["evb_first", "cfg_enable", "cfg_seed*", "cfg_grow*", "cfg_limit*"]
input_ns = [0.03, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = ["evb_data*", "cfg_hold*"]
input_ns = [0.02, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = ["hist_old_valid", "grow_stop", "disp_req"]
input_ns = [0.025, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "hist_old_data*"
input_ns = [0.015, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = ["hist_new_*", "grow_changed", "grow_done", "grow_burst", "disp_valid", "disp_data*"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

# growth flags: 200 ps in the sending tile, 400 ps in the receiving one, and the neighbour's clock up to 10 ps early at FF
[[timing.port]]
name = "flag_*_in*"
input_ns = [-0.01, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "flag_*_out*"
output_ns = [0.0, 0.77]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"
