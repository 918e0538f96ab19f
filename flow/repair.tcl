# Repair at placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set build $::env(FLOW_DIR)
# Read the placement, with the spare cells where the revision has them
if {[info exists ::env(SPARE_CELLS)]} {
  read_db $build/4_2_spares.odb
} else {
  read_db $build/4_1_scan_stitch.odb
}
source $flow_dir/timing.tcl

# Buffer the ports
# Sign-off wants a buffer at every port that switches. Setup repair at a margin took the buffers of two inputs of
# the final into the logic behind them, so they are kept from any change.
buffer_ports
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      lappend port_buffers [$iterm getInst]
    }
  } elseif {[$net getFirstOutput] ne "NULL"} {
    lappend port_buffers [[$net getFirstOutput] getInst]
  }
}
set kept 0
foreach inst [lsort -unique $port_buffers] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "repair: $kept port buffers kept"

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
report_tns

write_db $build/5_repair.odb
