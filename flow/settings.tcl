# Layout settings

# Platform
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeram_32x46 fakeram7_64x28}
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach macro $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$macro.lib
}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Cells that no step may add
# The x1p and xp sizes crowd the pins, and DFFHQx4 has no scan twin. Scan flops and clock gates come only
# from the netlist and the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}

# Add the revision's barred cells
if {[info exists ::env(BARRED_CELLS)]} {
  lappend dont_use_cells {*}$::env(BARRED_CELLS)
}

# Floorplan
# The core is 484 rows by 4850 sites, 261.9 x 130.68 um, sized at RTL freeze so that the routed base reads about 50%.
set core_rows 484
set core_sites 4850
set core_margin 1.08
set west_strip_width 16.0
set bank_count 4
set macro_halo 2.0
set macro_stack_gap 1.35
set utilization_target 50
set utilization_limit 56

# Pins
set pin_layer_north_south M5
set pin_layer_west M4
set pin_corner_keepout 4.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set routing_adjustment 0.25

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 1.956 pitch 5.0 offset 2.228}
# The bumps of a rail are 50 um apart, VDD at core x 25 + 50k um and VSS at 50k um. M9 straps every 5 um,
# VDD first at core x 5 um, put a strap of the bump's own rail under every bump's centre.
set m8_strap {width 2.0 spacing 3.0 pitch 10.0 offset 5.0}
set m9_strap {width 2.0 spacing 3.0 pitch 10.0 offset 5.0}
set sram_grid_halo 0.5
set sram_m5_strap {width 0.12 spacing 0.552 pitch 1.344 offset 0.5}
set chain_m6_strap {width 0.288 spacing 0.48 pitch 1.536 offset 0.24}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set supply_pin_layer M9

# Static drop estimate
set supply_voltage 0.63
set bump_pitch 50.0
set bump_pad 16.0
set upper_layer_resistance 0.01
set sram_power_mw {fakeram7_64x256 3.5 fakeram_32x46 0.8 fakeram7_64x28 0.8}

# Global placement
set place_density 0.60
set hold_room_width 6.0
set hold_room_density 40

# Spare cells
# One cluster of each kind and its own tie cell. A grid of clusters covers the bank columns, with a denser
# column in the west strip, whose flops take cfg_clk, and a group among the allocation intake's cells.
set spare_cells {flop SDFHx1_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L \
  inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L buf BUFx4_ASAP7_75t_L \
  hb1 HB1xp67_ASAP7_75t_R hb3 HB3xp67_ASAP7_75t_R \
  aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_grid {9 5}
set spare_strip_clusters 8
set spare_intake_clusters 6
set spare_intake_cells u_intake.*
set spare_reach 25.0
set spare_sample_step 1.0

# Repair at placement
set setup_margin 0.0
set slew_margin 10
set cap_margin 10

# Repair at global route
# The final revision with spare cells repairs setup to a margin here, and its reset inputs to a bound tighter
# by reset_bound_margin, because its clock tree came out 14 ps deeper at SS than release 1.1's and repair to a
# zero margin left sign-off's setup slack at SS 25 ps below release 1.1's.
set route_setup_margin 0.0
set reset_bound_margin 0.0
if {[info exists ::env(SPARE_CELLS)]} {
  set route_setup_margin 45.0
  set reset_bound_margin 25.0
}
