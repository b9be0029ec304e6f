# Flat timing, bad input: uncertainty beyond the core period

# Read after the chip's constraints, so that no layout can meet setup or hold on core_clk.
set_clock_uncertainty -setup 9.0 [get_clocks core_clk]
set_clock_uncertainty -hold 9.0 [get_clocks core_clk]
