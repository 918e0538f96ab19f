# Hold of the timing model at its input ports

# Read the driver's library and the model
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_$::env(CORNER)_nldm_220122.lib.gz
read_liberty $::env(MODEL)
set repository [file normalize [file join [file dirname [info script]] ..]]
read_verilog $repository/tests/cases/model_ports.v
link_design model_ports

# Clock the block as sign-off does
# The model's hold arcs leave out the clock uncertainty of the block's constraints, so it is set here.
create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Drive the ports with the constraints' buffer, or with an ideal edge
if {$::env(DRIVER) ne "ideal"} {
  set_driving_cell -lib_cell $::env(DRIVER) -pin Y [all_inputs]
}

# Start each port at the budget's reference arrival
# The budget counts from the clock arrival of the register that sign-off's constraints pick near the mean.
foreach port $::env(PORTS) {
  set_input_delay -clock clk -min $::env(INPUT_MIN) [get_ports $port]
}
foreach port $::env(PORTS) {
  set path [lindex [find_timing_paths -path_delay min -from [get_ports $port]] 0]
  puts [format "model_hold: %-18s driver %-18s hold slack %6.2f ps" $port $::env(DRIVER) [get_property $path slack]]
}
