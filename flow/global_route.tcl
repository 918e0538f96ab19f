# Global routing

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(ROUTE_THREADS)
source $flow_dir/corners.tcl
set build $::env(FLOW_DIR)
read_db $build/7_cts.odb
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Derate the routing layers
# M2 keeps the largest reserve for pin access beside the rails. The congestion map of the trial layout
# showed overflow only on the horizontal layers, in the channels where the SRAM pins face their logic, so
# M4 and M6 keep the least.
set layer_adjustments {M2 0.4 M3 0.25 M4 0.15 M5 0.2 M6 0.1 M7 0.2}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and stop on overflow
# The router ends with an error where a gcell edge has more routes than tracks. Edges over the derated
# capacity that still have free tracks only spend the reserve, and are counted in the report.
set route_command [list global_route -congestion_report_file $reports/congestion_route.rpt -verbose]
if {[catch {tee -variable route_messages $route_command} message]} {
  write_db $build/8_global_route_failed.odb
  error "global route: $message; the congestion map is reports/congestion_route.rpt"
}
lassign [global_route_reserve $route_messages] reserve_edges reserve_tracks no_free_track
if {$no_free_track} {
  write_db $build/8_global_route_failed.odb
  error "global route: gcell edges without a free track; the congestion map is reports/congestion_route.rpt"
}
set file [open $reports/global_route_overflow.txt w]
puts $file "overflow_tracks 0"
puts $file "reserve_edges $reserve_edges"
puts $file "reserve_tracks $reserve_tracks"
close $file
puts "global route: no overflow, $reserve_edges gcell edges use $reserve_tracks tracks of the reserve"

# Repair timing on the routes
# Edits are routed again incrementally at the end of the session.
estimate_parasitics -global_routing
report_corners global_route_before_repair
# The hold margin covers what detailed routing and sign-off's extraction take from the short paths, up to
# 9 ps at an SRAM input at FF on the 16-entry trial, which kept 6 ps of the 15 in sign-off.
set hold_margin 15
global_route -start_incremental

# Tighten the reset bound while repair runs
# The reset inputs' bound of 500 ps in the constraints counts from the mean clock arrival, so a deeper tree
# takes slack from it that no register path shows. The bound is set back after the repair.
if {$reset_bound_margin > 0} {
  set_max_delay -ignore_clock_latency [expr {500 - $reset_bound_margin}] -from [get_ports {rst_n cfg_rst_n}]
}
repair_timing -setup -setup_margin $route_setup_margin
if {$reset_bound_margin > 0} {
  set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n cfg_rst_n}]
}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]

# Widen the hold margin from clk to cfg_clk
# The constraints drive clk through their input buffer into the 16 fF of its pin, which holds clk back by
# 9 ps at FF (26 at SS) against cfg_clk. The timing model hides these crossings and the integrator's clock
# driver replaces that buffer, so they must hold with an ideal edge at both clock pins too. The route
# estimate also reads them 21 ps better than the extraction, because it overstates the clk root net, where
# the common margin covers 15. The inter-clock uncertainty replaces the 8 ps of the constraints, so it is
# set as the sum, and lifted after the repair.
set hold_uncertainty 8
set crossing_hold_margin 20
set_clock_uncertainty -hold [expr {$hold_uncertainty + $crossing_hold_margin}] \
  -from [get_clocks clk] -to [get_clocks cfg_clk]
repair_hold $hold_margin

# Repair the slew of new hold cells
# Hold repair can leave a delay cell driving a net that runs to two banks, far over the slew limit.
with_scan_enable_free {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
repair_hold $hold_margin
unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt} message]} {
  write_db $build/8_global_route_failed.odb
  error "global route: the repaired design overflows ($message)"
}

# Report timing on the routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/global_route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/global_route_hold_paths.txt
set misses [report_corners global_route]

# Save, and stop on a repair that did not close
if {$misses ne {}} {
  write_db $build/8_global_route_failed.odb
  error "global route: repair left [join $misses {, }]; the database is 8_global_route_failed.odb"
}
write_db $build/8_global_route.odb
