# mrc_top: the chip, with its pad ring, seal ring and fill.
# Limits from the specification. Crossings, utilization, channel widths,
# skew and insertion delay are the project's own. The outline joins at RTL freeze.

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 12,000 cells of the top's own
cells = 24000

# The top's share of the 3% static drop; the partition has 1.0%
[limits]
ir_drop_pct = 2.0

# Signals up to TopMetal1, TopMetal2 for power
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# A filled chip
[decks]
density = true

# Functional clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.511]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

# Scan shift at 25 MHz on every clock pad; out_clk, if defined, at half that
[[timing.clock]]
name = "out_clk"
modes = ["shift"]
optional = true
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Lane data and frame valid from 2.5 ns before to 2.5 ns after each lane clock edge, at the pins
[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [2.5, 7.5]
both_edges = true
against = "pin"

[[timing.port]]
name = "lane_frame*"
modes = ["func"]
input_ns = [2.5, 7.5]
both_edges = true
against = "pin"

# Output data and valid change within 2.5 ns of out_clk's falling edge, at the pins
[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [2.5, -2.5]
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [2.5, -2.5]
against = "pin"

# Tester timing in scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [5.0, 20.0]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
against = "pin"

# Board driver on every input, 10 pF on every output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput at full lane rate: 25 Mbaud at 117.5 MHz is 212.8 symbols per 1,000 core cycles.
# The workload run prints 'FIGURE symbols_per_kcycle N'.
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 212.0

# Chip outline at RTL freeze: four partitions at 52%, 60 um channels, the
# centre band and strips, the 45 um core ring and the 320 um pad-ring stack
# give a die of about 2,715 x 3,938 um (10.69 mm2); 2% more at most.
[[goal]]
figure = "die_area_um2"
max = 10900000
