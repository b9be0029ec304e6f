# Branch partition sign-off
include = "signoff/mrc_branch.limits.toml"
design = "designs/mrc_branch.json"

[files]
synth = "build/mrc_branch/synth/mrc_branch.v"
def = "build/mrc_branch/final.def"
gds = "build/mrc_branch/final.gds"

# Both modes from one constraint file, which reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/mrc_branch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrc_branch.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Port budgets of the partition, derived in the specification
[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [2.25, 7.75]
both_edges = true
against = "pin"

[[timing.port]]
name = "lane_frame"
modes = ["func"]
input_ns = [2.25, 7.75]
both_edges = true
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in_lane", "scan_out_lane", "scan_in_core", "scan_out_core"]
stage = "layout"
reason = "scan flops, chains and the lane chain's lockup latch are added by the layout flow"
