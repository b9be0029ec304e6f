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

# Power on the basic run's full-rate traffic, before its bit-exact segments on slowed slots
[power]
workload = "test=basic"
to_ns = "full_rate_end_ns"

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
name = "slot_tag*"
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

# Clock-domain crossings between lane_clk and core_clk, and the chip reset
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_fifo.write_gray", "u_ctl_fifo.read_gray", "u_writer.write_count_gray"]
reason = "Gray-coded FIFO and sample-count pointers, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_fifo.overflow_seen", "u_restart.request", "u_restart.write_active"]
reason = "level flags of the FIFO overflow and the branch restart handshake, into two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_fifo.entry"]
to = ["u_ctl_fifo.read_word", "u_ctl_fifo.read_start"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, and stay still until the pointer passes them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage", "u_lane_reset.stage"]
modes = ["func"]
reason = "the chip reset is asserted asynchronously and released through a two-stage synchronizer in each domain"

# Structure
[[allow]]
what = "latch"
names = ["scan_lane_lockup"]
reason = "lockup latch at the head of the lane scan chain, open while lane_clk is low, added by the layout flow"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in_lane", "scan_out_lane", "scan_in_core", "scan_out_core"]
stage = "layout"
reason = "scan flops, chains and the lane chain's lockup latch are added by the layout flow"

# The chip testbench runs the partition where it stands, as four copies
[[extra_bench]]
top = "mrc_tb"
files = ["rtl/top/combiner.sv",
         "rtl/top/config_bus.sv",
         "rtl/top/mrc_core.sv",
         "rtl/top/mrc_top.sv",
         "rtl/top/normalizer.sv",
         "rtl/top/output_formatter.sv",
         "rtl/top/packet_parser.sv",
         "rtl/top/pad_input.sv",
         "rtl/top/pad_iovdd.sv",
         "rtl/top/pad_iovss.sv",
         "rtl/top/pad_output.sv",
         "rtl/top/pad_vdd.sv",
         "rtl/top/pad_vss.sv",
         "rtl/top/reciprocal.sv",
         "rtl/top/slicer.sv",
         "rtl/top/slot_control.sv",
         "rtl/top/symbol_fifo.sv",
         "tb/mrc_tb.sv"]
plusargs = ["+test=workload",
            "+test=idle",
            "+test=chip_reset",
            "+test=branch_reset",
            "+test=enable",
            "+test=packets",
            "+test=delay",
            "+test=pacing",
            "+test=lane_stop",
            "+test=overrun",
            "+test=single",
            "+test=rejoin"]

# The clock-gate checks reach the gate wrappers inside the partition, which the
# partition's own bench may not, so they run around it as a bench of their own
[[extra_bench]]
top = "mrc_branch_gate_tb"
files = ["tb/mrc_branch_tb.sv",
         "tb/mrc_branch_gate_tb.sv"]
plusargs = ["+test=restart",
            "+test=control",
            "+test=overrun"]
