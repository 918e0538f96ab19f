# Static drop estimate

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set build $::env(FLOW_DIR)
read_db $build/6_detail_place.odb
source $flow_dir/timing.tcl
set reports $build/reports
file mkdir $reports

# Give M8 and M9 a resistance
# The platform leaves both without one, which stops the analysis, so they take the value that sign-off takes.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $upper_layer_resistance -capacitance 1e-10
}

# Take the SRAM powers of the specification
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_power_mw $master] * 1e-3}]
  }
}

# Feed each net at its bumps
# The array starts at the core's lower left corner: VDD at (25, 25) + 50 um steps, VSS offset by 25 um.
estimate_parasitics -placement
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
foreach {net first volts} [list VDD 25.0 $supply_voltage VSS 50.0 0.0] {
  set sources $reports/bumps_$net.csv
  set file [open $sources w]
  set count 0
  for {set x [expr {$core_x0 + $first}]} {$x < $core_x1} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$core_y0 + $first}]} {$y < $core_y1} {set y [expr {$y + $bump_pitch}]} {
      puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad $volts]
      incr count
    }
  }
  close $file
  puts "drop: $net fed at $count bumps, listed in $sources"
  analyze_power_grid -net $net -vsrc $sources -voltage_file $reports/voltage_$net.csv
}
report_power > $reports/power.txt
