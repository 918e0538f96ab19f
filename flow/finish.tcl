# Fill, final database, DEF and netlist

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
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

# Check the spare cells
# Every cluster must still hold each kind, the gates dont_touch and the flop clocked from a tree buffer.
if {[info exists ::env(SPARE_CELLS)]} {
  source $flow_dir/spare_cells.tcl
  set clusters [spare_clusters $block]
  set spare_faults {}
  set spare_counts {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_.+_([^_]+)$} [$inst getName] -> kind]} {
      continue
    }
    dict incr spare_counts $kind
    if {$kind eq "flop"} {
      set net [[$inst findITerm CLK] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        lappend spare_faults "[$inst getName] is not clocked from a tree buffer"
      }
    } elseif {![$inst isDoNotTouch]} {
      lappend spare_faults "[$inst getName] is not dont_touch"
    }
  }
  foreach kind [concat [dict keys $spare_cells] tie] {
    set count [expr {[dict exists $spare_counts $kind] ? [dict get $spare_counts $kind] : 0}]
    if {$count != [dict size $clusters]} {
      lappend spare_faults "$count spare cells of kind $kind in [dict size $clusters] clusters"
    }
  }
  lassign [spare_reach $block $clusters $spare_sample_step] reach reach_x reach_y
  set file [open $build/reports/spares_final.txt w]
  puts $file "clusters [dict size $clusters]"
  dict for {kind count} $spare_counts {
    puts $file "$kind $count"
  }
  puts $file [format "reach_um %.1f" $reach]
  close $file
  puts [format "finish: %d spare clusters, every row within %.1f um of one" [dict size $clusters] $reach]
  if {$reach > $spare_reach} {
    lappend spare_faults [format "the row at (%.1f, %.1f) lies %.1f um from the nearest cluster" $reach_x $reach_y $reach]
  }
  if {$spare_faults ne {}} {
    error "finish: [llength $spare_faults] spare cell faults, the first: [lindex $spare_faults 0]"
  }
}

# Write the results
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def

# Write the netlist without the cells that carry no logic
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build/final.v

# Report area and threshold voltages
# Utilization counts every cell but fill and decap, taps included, plus the SRAMs, over the core.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set hold_cells 0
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
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
set summary [list \
  [format "cells %d" $cells] \
  [format "hold_cells %d" $hold_cells] \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "core_area_um2 %.1f" $core_area] \
  [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]]
set reports $build/reports
file mkdir $reports
set file [open $reports/final_area.txt w]
puts $file [join $summary \n]
close $file
puts "finish: [join $summary {, }]"

# Time the extracted layout
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]
extract_for_timing $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/final_hold_paths.txt
file delete $reports/final_latency.txt
foreach corner $corner_names {
  report_clock_latency -scenes $corner >> $reports/final_latency.txt
}
report_corners final
