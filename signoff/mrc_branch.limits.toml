# mrc_branch: the branch partition, placed four times in mrc_top.
# Limits from the specification. Port budgets, crossings, utilization,
# skew and insertion delay are the project's own.

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 17,000 cells
cells = 34000

# The partition's share of the 3% static drop; the top has 2.0%
[limits]
ir_drop_pct = 1.0

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: 52% utilization, about 1 wide by 1.5 high.
# Standard cells 394,803 um2 routed and two SRAMs of 150,650 um2 give a core
# of 944.7 x 1,417.0 um and a die of 952.4 x 1,424.6 um (1,356,800 um2).
# The bounds are the dies at 53% and 51%.
[[goal]]
figure = "die_area_um2"
min = 1331000
max = 1383000
