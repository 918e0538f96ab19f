# Base floorplan for the final revision

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set build $::env(FLOW_DIR)
read_db $::env(BASE_FLOW_DIR)/2_power_grid.odb

# Drop the base's logic
# The SRAMs and the taps stay, with the die, rows, tracks, pins and grid, so the final's netlist takes their place.
set block [ord::get_db_block]
set kept 0
set dropped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    incr kept
    continue
  }
  odb::dbInst_destroy $inst
  incr dropped
}
puts "floorplan: kept $kept SRAMs and taps of the base, dropped $dropped cells"

# Write the floorplan without the signal nets
# A floorplan DEF read into the final would otherwise rewire its nets by the base's names.
set whole $build/base_floorplan_nets.def
write_def $whole
set input [open $whole]
set output [open $build/0_base_floorplan.def w]
set in_nets 0
while {[gets $input line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  }
  if {!$in_nets} {
    puts $output $line
  }
  if {[regexp {^END NETS} $line]} {
    set in_nets 0
  }
}
close $input
close $output
file delete $whole
puts "floorplan: wrote $build/0_base_floorplan.def"
