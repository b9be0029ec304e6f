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

# The chip's pads, which the testbench runs around the partition, are timed
# and modelled from the kit's I/O Liberty
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Port budgets of the partition, derived in the specification
[[timing.port]]
name = "lane_data*"
modes = ["func", "shift"]
input_ns = [2.25, 7.75]
both_edges = true
against = "pin"

[[timing.port]]
name = "lane_frame"
modes = ["func", "shift"]
input_ns = [2.25, 7.75]
both_edges = true
against = "pin"

# Core-side ports: the top takes 5.5 ns of each one-cycle path to die center
[[timing.port]]
name = "cfg_*"
input_ns = [0.2, 5.5]

[[timing.port]]
name = "ctl_ready"
input_ns = [0.2, 5.5]

[[timing.port]]
name = "slot_go"
input_ns = [0.2, 5.5]

[[timing.port]]
name = "slot_drop"
input_ns = [0.2, 5.5]

[[timing.port]]
name = "dec_*"
input_ns = [0.2, 5.5]

[[timing.port]]
name = "ctl_*"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "slot_ready"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "br_*"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 5.5]

# Scan ports: the core-side budget in functional mode, half the period in shift
[[timing.port]]
name = "scan_in_*"
modes = ["func"]
input_ns = [0.2, 5.5]

[[timing.port]]
name = "scan_out_*"
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_in_*"
modes = ["shift"]
input_ns = [0.2, 20.0]

[[timing.port]]
name = "scan_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in_lane", "scan_out_lane", "scan_in_core", "scan_out_core"]
stage = "layout"
reason = "scan flops, chains and the lane chain's lockup latch are added by the layout flow"
