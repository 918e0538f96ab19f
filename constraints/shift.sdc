# Scan shift mode

# Clocks
# The tester drives both clock pins at 100 MHz with aligned edges while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

source [file join [file dirname [info script]] common.sdc]

# Scan on
# The tester holds scan_en high while shifting, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high, so the resets bypass their synchronizers and the chains see no reset sequencing.
set_case_analysis 1 [get_ports test_mode]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Scan data, chain 15 on cfg_clk and the others on clk
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_clk_inputs [get_ports [lmap chain $clk_chains { format {scan_in[%d]} $chain }]]
set scan_clk_outputs [get_ports [lmap chain $clk_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$clk_outside -max 3000 $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max 3000 $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
set_input_delay {*}$cfg_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# Other ports, held to the tester's budget
set clk_inputs [get_ports {mesh_* alloc_* replay_*} -filter "direction == input"]
set clk_outputs [get_ports {mesh_* alloc_* fill_* replay_*} -filter "direction == output"]
set cfg_inputs [get_ports axi_* -filter "direction == input"]
set cfg_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Resets
# With test_mode high the resets pass straight to the logic, and the tester changes them only while the clocks are
# stopped. The placeholder delay keeps the endpoints constrained, and the bound below replaces the budget.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$clk_outside 0 $reset_inputs
# Bound the resets through the bypass, from the pins alone. 7 ns is the tester's 10 ns cycle less the 3 ns that an
# output keeps, since the bypass also reaches the outputs that the reset gates.
set_max_delay -ignore_clock_latency 7000 -from $reset_inputs
# The tester holds the resets steady around every shift edge, so these inputs have no hold check.
set_false_path -hold -from $reset_inputs
