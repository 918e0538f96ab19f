# Functional mode

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name cfg_clk -period 2352 [get_ports cfg_clk]

source [file join [file dirname [info script]] common.sdc]

# Scan off
# The chip ties scan_en low outside test, so every scan flop takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The chip ties test_mode low outside test, so the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# North: mesh router
set mesh_inputs [get_ports mesh_* -filter "direction == input"]
set mesh_outputs [get_ports mesh_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 470 $mesh_inputs
set_input_delay {*}$clk_outside -min 0 $mesh_inputs
set_output_delay {*}$clk_outside -max 470 $mesh_outputs
set_output_delay {*}$clk_outside -min 0 $mesh_outputs

# South: miss allocation
set alloc_inputs [get_ports alloc_* -filter "direction == input"]
set alloc_outputs [get_ports alloc_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 530 $alloc_inputs
set_input_delay {*}$clk_outside -min 0 $alloc_inputs
set_output_delay {*}$clk_outside -max 530 $alloc_outputs
set_output_delay {*}$clk_outside -min 0 $alloc_outputs

# South: fill and replay
set south_inputs [get_ports replay_ready]
set south_outputs [get_ports {fill_* replay_*} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 590 $south_inputs
set_input_delay {*}$clk_outside -min 0 $south_inputs
set_output_delay {*}$clk_outside -max 590 $south_outputs
set_output_delay {*}$clk_outside -min 0 $south_outputs

# West: AXI4-Lite on cfg_clk
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 1180 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1180 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# West: scan data, chain 15 on cfg_clk and the others on clk
# Scan data carries nothing in this mode, so it gets half a period just to keep the chain ends timed.
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_clk_inputs [get_ports [lmap chain $clk_chains { format {scan_in[%d]} $chain }]]
set scan_clk_outputs [get_ports [lmap chain $clk_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$clk_outside -max 588 $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max 588 $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
set_input_delay {*}$cfg_outside -max 1176 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 1176 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# West: resets
# rst_n and cfg_rst_n are asynchronous and reach only the first flop of their two-flop synchronizers, so their delay
# is a placeholder that keeps the endpoints constrained, and the bound below replaces the budget.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$clk_outside 0 $reset_inputs
# Bound the asynchronous resets up to their synchronizers, which lie beside the west pins.
set_max_delay -ignore_clock_latency 500 -from $reset_inputs
# The synchronizers resolve a reset edge that lands in the hold window, so these inputs have no hold check.
set_false_path -hold -from $reset_inputs
