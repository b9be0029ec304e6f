# Per-lane skew, bad input: one late data bit

# The delay cell of lane 2, bit 5 takes 2 ns, which spreads that lane's data-minus-clock values
# well beyond 0.6 ns.
set_assigned_delay -cell -from {u_core.u_branch2/u_capture.g_pin_delay[5].u_delay.g_stage[0].u_cell/A} \
  -to {u_core.u_branch2/u_capture.g_pin_delay[5].u_delay.g_stage[0].u_cell/X} 2.0
