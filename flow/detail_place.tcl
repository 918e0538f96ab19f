# Detailed placement and placement reports

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set build $::env(FLOW_DIR)
read_db $build/5_repair.odb
source $flow_dir/timing.tcl

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the supplies on the placed rows
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/6_detail_place.odb
write_def $build/6_detail_place.def

# Report timing
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

# Report area and threshold voltages
# Utilization counts every cell but fill and decap, taps included, plus the SRAMs, over the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [open $reports/summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.2f" $utilization]
puts $summary [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "wns_ps %.1f" [expr {min(0.0, $wns * 1e12)}]]
puts $summary [format "worst_slack_ps %.1f" [expr {$wns * 1e12}]]
puts $summary [format "tns_ps %.1f" [expr {$tns * 1e12}]]
close $summary
puts "placement: [string trim [read [set file [open $reports/summary.txt]]]]"
close $file
