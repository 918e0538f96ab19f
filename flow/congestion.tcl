# Congestion estimate of the placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set build $::env(FLOW_DIR)
read_db $build/6_detail_place.odb
source $flow_dir/timing.tcl

# Route globally and keep the overflow map
# The routes are thrown away, because the clock tree comes first.
set reports $build/reports
file mkdir $reports
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
