# Clock insertion, bad input: a slow lane clock pad and a slow clock inverter

# The lane_clk1 pad takes 20 ns, beyond any insertion limit, and the falling-edge capture clock
# of lane 2 arrives 3 ns late, beyond any skew limit.
set_assigned_delay -cell -from {u_pad_lane_clk1.u_cell/pad} -to {u_pad_lane_clk1.u_cell/p2c} 20.0
set_assigned_delay -cell -from {u_core.u_branch2/u_capture.u_fall_clock.u_cell/A} \
  -to {u_core.u_branch2/u_capture.u_fall_clock.u_cell/Y} 3.0
