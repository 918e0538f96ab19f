# Limits of the mshr block, from the specification
kind = "block"
kit = "asap7"

# Planned size ceiling: twice the base estimate of 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the static drop analysis
[power]
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeram7_64x28 = 0.8
macro_mw.fakeram_32x46 = 0.8

# Core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Control clock, 425 MHz, clk divided by two
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Mesh ingress and egress, abutting router
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Miss allocation
[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# Fill out
[[timing.port]]
name = "fill_*"
modes = ["func"]
output_ns = [0.0, 0.59]

# Replay out
[[timing.port]]
name = "replay_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# AXI4-Lite control port on cfg_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.18]
output_ns = [0.0, 1.18]

# One flit per cycle each way, one line fill every two cycles
[[goal]]
figure = "bench_ingress_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_egress_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_fill_lines_per_cycle"
min = 0.5

# A completing data beat leaves the south edge within 6 cycles
[[goal]]
figure = "bench_max_fill_latency_cycles"
max = 6

# Outline set at RTL freeze: a 264.06 x 132.84 um die, which places the base at the specified 50% utilization
[[goal]]
figure = "die_area_um2"
max = 35078
