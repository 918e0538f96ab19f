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
# Sign-off wants a buffer at every port that switches, and repair keeps these.
buffer_ports

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
report_tns

write_db $build/5_repair.odb
