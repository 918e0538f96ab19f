# Detailed routing

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(ROUTE_THREADS)
source $flow_dir/corners.tcl
set build $::env(FLOW_DIR)
read_db $build/8_global_route.odb
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Nets of the SRAM pins go first
# The SRAM pins sit side by side on M4 at the macro edges, so their ways in are settled before the logic around
# them takes the tracks. Routed in one pass with the rest, two such nets at a line SRAM's edge were left with an
# end-of-line spacing fault on M6.
set sram_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend sram_nets [$net getName]
    }
  }
}
set sram_nets [lsort -unique $sram_nets]
puts "detailed route: [llength $sram_nets] SRAM nets first"

# Route on M2 to M7
# Pins on M1 are reached from M2, and M8 and M9 carry only the grid.
route_first $sram_nets -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# Count the violations afresh
set violations [count_route_violations $reports/route_drc_check.rpt]
if {$violations eq {}} {
  write_db $build/9_detail_route_failed.odb
  error "detailed route: the check gave no violation count"
}
set file [open $reports/route_drc_count.txt w]
puts $file "router_violations $violations"
close $file
puts "detailed route: $violations violations"

# Save, and stop on violations
# The database is written ahead of extraction, which drops the router's patches.
if {$violations > 0} {
  write_db $build/9_detail_route_failed.odb
  error "detailed route: $violations violations left, listed in reports/route_drc_check.rpt"
}
write_db $build/9_detail_route.odb

# Time the extracted routes
extract_for_timing $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/detail_route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/detail_route_hold_paths.txt
report_corners detail_route
