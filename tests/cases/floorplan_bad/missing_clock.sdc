# Partition constraints without the lane clock
create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_input_delay 1.0 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay 1.0 -clock core_clk [all_outputs]
