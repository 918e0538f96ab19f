# Fill, final database, DEF and netlist

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $::env(ROUTE_THREADS)
source $flow_dir/corners.tcl
set build $::env(FLOW_DIR)
read_db $build/9_detail_route.odb
set block [ord::get_db_block]

# Fill the rows
# Plain fill cells only, because decap cells added after routing can break spacing to the wires. Each
# threshold voltage gets its own fill, so that a gap takes the implant of the cells beside it.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose

# Connect the supply pins of the new cells
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "finish: $open_supplies supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the results
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Time the extracted layout
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/final_hold_paths.txt
report_clock_latency > $reports/final_latency.txt
report_corners final
