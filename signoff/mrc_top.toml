# Chip sign-off
include = "signoff/mrc_top.limits.toml"
design = "designs/mrc_top.json"

# The partition's views; CI passes the abstract of its own placement
[vars]
branch_views = "build/mrc_branch/abstract"

[files]
synth = "build/mrc_top/synth/mrc_top.v"
def = "build/mrc_top/final.def"
gds = "build/mrc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrc_top_shift.sdc"]

# Pads are timed from the kit's I/O Liberty at each corner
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

# The pad ring, which only the layout holds: the kit's I/O cells come in one LEF, named here by
# the corner cell, which has supply pins alone. The bond pad has a LEF but no Liberty or model
# in the kit, so the project gives both, with its one pad pin.
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "bondpad_70x70"
lib = { slow = "flow/mrc_top/bondpad_70x70.lib", typical = "flow/mrc_top/bondpad_70x70.lib", fast = "flow/mrc_top/bondpad_70x70.lib" }
model = "flow/mrc_top/bondpad_70x70.v"

[[macro]]
name = "mrc_branch"
lef = "$branch_views/mrc_branch.lef"
gds = "build/mrc_branch/final.gds"
lib = { slow = "$branch_views/mrc_branch_slow.lib", typical = "$branch_views/mrc_branch_typ.lib", fast = "$branch_views/mrc_branch_fast.lib" }

# Supplies enter at the bond pads of the core supply pads, at the centres that the routed
# DEF gives on the 2,715 x 3,941 um die; they move with the die outline.
[power]
sources.VDD = [["TopMetal2", 105.0, 1762.0], ["TopMetal2", 105.0, 3461.0], ["TopMetal2", 1577.0, 105.0], ["TopMetal2", 2300.0, 3836.0], ["TopMetal2", 432.0, 3836.0], ["TopMetal2", 2610.0, 1762.0], ["TopMetal2", 2610.0, 3461.0]]
sources.VSS = [["TopMetal2", 105.0, 481.0], ["TopMetal2", 105.0, 2181.0], ["TopMetal2", 1138.0, 105.0], ["TopMetal2", 2164.0, 3836.0], ["TopMetal2", 583.0, 3836.0], ["TopMetal2", 2610.0, 481.0], ["TopMetal2", 2610.0, 2181.0]]

# The chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_sync_core.stage", "u_core.u_reset_sync_out.stage"]
modes = ["func"]
reason = "rst_n asserts at once and is released into core_clk by the top's two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_branch*.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n into its lane and core domains through its own synchronizers, which its own sign-off checks"

# Lockup latches at the joins of chains 4 to 7
[[allow]]
what = "latch"
names = ["scan_chain*_lockup"]
reason = "each is the lockup latch between a top segment and a partition's core chain, open while the segment's clock is low"

# In shift mode the link pins keep a tester's window, as the scan pins do
[[timing.port]]
name = "lane_data*"
modes = ["shift"]
input_ns = [2.5, 7.5]

[[timing.port]]
name = "lane_frame*"
modes = ["shift"]
input_ns = [2.5, 7.5]

[[timing.port]]
name = "out_data*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "out_valid"
modes = ["shift"]
output_ns = [0.0, 20.0]

# In functional mode the scan inputs only feed the held scan muxes
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [5.0, 5.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_core.u_branch*/scan_in_core" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow; each partition's core chain input then comes from a lockup latch in place of its scan input pad, and is held at 0 like the scan ports"

# Output pads drive the board's 10 pF, beyond their Liberty limit of 2.6 pF
# but within their delay tables, which reach 30 pF
[[timing.macro_pin]]
name = ["u_pad_out_data_*.u_cell/pad", "u_pad_out_valid.u_cell/pad", "u_pad_out_clk.u_cell/pad", "u_pad_scan_out_*.u_cell/pad"]
reason = "the board's load lies beyond the pad's capacitance limit but inside its tables"
