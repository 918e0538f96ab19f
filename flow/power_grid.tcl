# Power grid

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set build $::env(FLOW_DIR)
read_db $build/1_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2, straps on M5 and M6, M7 straps that only step up to the M8 and M9 mesh,
# and the M9 straps as the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -starts_with POWER
}
add_pdn_stripe -grid core -layer M9 -width [dict get $m9_strap width] -spacing [dict get $m9_strap spacing] \
  -pitch [dict get $m9_strap pitch] -offset [dict get $m9_strap offset] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias apart
# The default arrays between M6 and M7 break the V6 spacing rule, and those between M8 and M9 break the GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Reach the SRAM supply pins
# Their VDD and VSS run along M4 over the whole macro. Each SRAM gets M5 straps of its own, set from its
# outline, because core straps landed on the last 42 nm of the rails where two line SRAMs stand back to back
# and got no via.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_32x46} -voltage_domains CORE -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 -width [dict get $sram_m5_strap width] -spacing [dict get $sram_m5_strap spacing] \
  -pitch [dict get $sram_m5_strap pitch] -offset [dict get $sram_m5_strap offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Step the chain SRAMs up to M7
# A 6 um chain SRAM lay under one core M6 strap of each net, which fed all its current through three M7
# straps, and both rails dropped most at these macros. Their own M6 straps replace the core's over them
# and meet every M7 strap that crosses the macro.
define_pdn_grid -name chain_sram -macro -cells {fakeram7_64x28} -voltage_domains CORE -halo $sram_grid_halo
add_pdn_stripe -grid chain_sram -layer M5 -width [dict get $sram_m5_strap width] -spacing [dict get $sram_m5_strap spacing] \
  -pitch [dict get $sram_m5_strap pitch] -offset [dict get $sram_m5_strap offset]
add_pdn_stripe -grid chain_sram -layer M6 -width [dict get $chain_m6_strap width] -spacing [dict get $chain_m6_strap spacing] \
  -pitch [dict get $chain_m6_strap pitch] -offset [dict get $chain_m6_strap offset]
add_pdn_connect -grid chain_sram -layers {M4 M5}
add_pdn_connect -grid chain_sram -layers {M5 M6}
add_pdn_connect -grid chain_sram -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Check each supply net
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/2_power_grid.odb
