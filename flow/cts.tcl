# Clock trees and timing repair

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(ROUTE_THREADS)
source $flow_dir/corners.tcl
set build $::env(FLOW_DIR)
read_db $build/6_detail_place.odb
source $flow_dir/timing.tcl
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock
# The tree builder puts SRAMs on a tree of their own, clocked well ahead of the registers, which costs hold
# buffers at every SRAM input. They are hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
      error "clock tree: SRAM [$inst getName] is not clocked by clk"
    }
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins taken off clk"

# Build the trees of clk and cfg_clk
# Clock wires are estimated on M5, where the trunks run. The skew bound keeps the tree builder from spending
# skew on timing, so the registers on port paths stay near the mean arrival.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_skew 25
set_wire_rc -clock -layer M5
build_clock_trees $clock_skew -root_buf $clock_buffer -buf_list $clock_buffer
set_propagated_clock [all_clocks]

# Check that every register is below a tree
# The tree builder can leave a clock of a few registers on its port net.
foreach clock {clk cfg_clk} {
  foreach iterm [[$block findNet $clock] getITerms] {
    if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      error "clock tree: [[$iterm getInst] getName] is still on the $clock port net"
    }
  }
}

# Hang each SRAM beside the nearest leaf of the register tree
# A leaf is a net of the clk tree, reached from the port through buffers and inverters alone, that clocks
# registers directly. Nets behind the entries' clock gates are never chosen. An SRAM clock pin loads as much
# as 50 flops, so each SRAM gets a copy of the leaf's driver, fed from the same net, which keeps it level
# with the leaf's registers without slowing their edges.
# The copy drives its wire to the SRAM alone, and 22.8 um of it gave a 45 ps edge at TT against the 60 ps
# limit. Where the nearest leaf driver is farther than copy_reach, the copy is placed at the SRAM's clock pin
# instead, so the long wire hangs on the leaf's input net, whose tree buffer drives only other buffers.
set copy_reach 25.0
proc clock_leaves {port} {
  set leaves {}
  set visited {}
  set pending [list [$::block findNet $port]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]]} {
        set clocks_registers 1
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$clocks_registers && $driver ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}
set leaves [clock_leaves clk]
puts "clock tree: [llength $leaves] leaf nets of clk"
set sram_count 0
foreach iterm $sram_clock_pins {
  set pin_box [$iterm getBBox]
  set best_net NULL
  set best_distance 0
  foreach net $leaves {
    set driver_box [[$net getFirstOutput] getBBox]
    set distance [expr {abs([$driver_box xCenter] - [$pin_box xCenter]) + abs([$driver_box yCenter] - [$pin_box yCenter])}]
    if {$best_net eq "NULL" || $distance < $best_distance} {
      set best_net $net
      set best_distance $distance
    }
  }
  set leaf_driver [[$best_net getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_sram_$sram_count]
  set copy_net [odb::dbNet_create $block clknet_sram_$sram_count]
  $copy_net setSigType CLOCK
  foreach driver_pin [$leaf_driver getITerms] {
    set copy_pin [$copy findITerm [[$driver_pin getMTerm] getName]]
    if {[$driver_pin isInputSignal]} {
      $copy_pin connect [$driver_pin getNet]
    } elseif {[$driver_pin isOutputSignal]} {
      $copy_pin connect $copy_net
    }
  }
  $iterm connect $copy_net
  if {$best_distance > $copy_reach * [$block getDbUnitsPerMicron]} {
    set sram_box [[$iterm getInst] getBBox]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    if {[$pin_box xCenter] > [$sram_box xCenter]} {
      set copy_x [expr {[$sram_box xMax] + $halo}]
    } else {
      set copy_x [expr {[$sram_box xMin] - $halo - [[$copy getMaster] getWidth]}]
    }
    $copy setLocation $copy_x [$pin_box yCenter]
    puts "clock tree: [$copy getName] placed at the clock pin of [[$iterm getInst] getName]"
  } else {
    $copy setLocation {*}[$leaf_driver getLocation]
  }
  $copy setPlacementStatus PLACED
  incr sram_count
  puts [format "clock tree: %s beside %s, driver %.1f um away" [[$iterm getInst] getName] [$best_net getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# Balance the cfg_clk tree to the clk tree
# The two clocks are related, so cfg_clk is delayed at its root by a chain of buffers until its registers'
# mean arrival at SS is within a step of that of clk.
set ::clock_tree_built 1
estimate_parasitics -placement
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 25
set delay_chain 0
set clk_mean [mean_clock_arrival clk SS]
set cfg_mean [mean_clock_arrival cfg_clk SS]
puts [format "clock tree: mean arrival at SS, clk %.1f ps, cfg_clk %.1f ps" $clk_mean $cfg_mean]
while {$clk_mean - $cfg_mean > $delay_step / 2.0} {
  if {$delay_chain == 40} {
    error "clock tree: cfg_clk is still [expr {round($clk_mean - $cfg_mean)}] ps ahead of clk after $delay_chain buffers"
  }
  insert_buffer -net cfg_clk -buffer_cell $delay_cell -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
  incr delay_chain
  estimate_parasitics -placement
  set cfg_mean [mean_clock_arrival cfg_clk SS]
}
foreach corner $corner_names {
  puts [format "clock tree: %d buffers at the cfg_clk root, mean arrival at %s: clk %.1f ps, cfg_clk %.1f ps" \
    $delay_chain $corner [mean_clock_arrival clk $corner] [mean_clock_arrival cfg_clk $corner]]
}

# Hang the spare flops on the trees
# Each spare flop takes the leaf net whose nearest register lies closest, of cfg_clk in the west strip and of
# clk elsewhere. Leaves behind clock gates are never chosen, so a flop that an ECO uses later needs no change
# to a tree. Where that register is farther than spare_clock_reach, a stub that long slows the whole leaf
# (67 ps at TT for 54 um), so the flop gets a copy of the leaf's driver beside it, fed as the SRAMs' copies are.
if {[info exists ::env(SPARE_CELLS)]} {
  set spare_clock_reach 10.0
  set spare_flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
      lappend spare_flops $inst
    }
  }
  if {$spare_flops eq {}} {
    error "clock tree: no spare flops to hang on the trees"
  }
  set strip_edge [expr {[[$block getCoreArea] xMin] + round($west_strip_width * [$block getDbUnitsPerMicron])}]
  foreach clock {clk cfg_clk} {
    set sinks($clock) {}
    foreach net [clock_leaves $clock] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          set box [$iterm getBBox]
          lappend sinks($clock) [list $net [$box xCenter] [$box yCenter]]
        }
      }
    }
  }
  foreach flop $spare_flops {
    set clock_pin [$flop findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      error "clock tree: spare flop [$flop getName] is already on [[$clock_pin getNet] getName]"
    }
    set box [$flop getBBox]
    set clock [expr {[$box xCenter] < $strip_edge ? "cfg_clk" : "clk"}]
    set best_net NULL
    set best_distance 0
    foreach sink $sinks($clock) {
      lassign $sink net x y
      set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
      if {$best_net eq "NULL" || $distance < $best_distance} {
        set best_net $net
        set best_distance $distance
      }
    }
    set distance [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
    if {$distance <= $spare_clock_reach} {
      $clock_pin connect $best_net
      puts [format "clock tree: %s on %s, %.1f um from its nearest register" [$flop getName] [$best_net getName] $distance]
      continue
    }
    set leaf_driver [[$best_net getFirstOutput] getInst]
    set copy [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_[$flop getName]]
    set copy_net [odb::dbNet_create $block clknet_[$flop getName]]
    $copy_net setSigType CLOCK
    foreach driver_pin [$leaf_driver getITerms] {
      set copy_pin [$copy findITerm [[$driver_pin getMTerm] getName]]
      if {[$driver_pin isInputSignal]} {
        $copy_pin connect [$driver_pin getNet]
      } elseif {[$driver_pin isOutputSignal]} {
        $copy_pin connect $copy_net
      }
    }
    $clock_pin connect $copy_net
    $copy setLocation {*}[$flop getLocation]
    $copy setPlacementStatus PLACED
    puts [format "clock tree: %s on a copy of the driver of %s, whose nearest register is %.1f um away" \
      [$flop getName] [$best_net getName] $distance]
  }
  detailed_placement
}

# Repair slew and load, the scan enable tree included
estimate_parasitics -placement
with_scan_enable_free {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}

# Read the constraints again
# Port budgets now count from the registers' mean clock arrival.
source $flow_dir/timing.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_built

# Repair setup, then hold at every corner
# Hold repair may use the RVT delay cells, which the placement stages bar with the other narrow sizes: they
# give about twice the delay of a buffer for their area at the SRAM inputs, the input ports and the scan
# links. The hold margin covers what routing adds to the short paths.
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_hold $hold_margin

# Legalize
detailed_placement
check_placement -verbose

# Report the trees and timing
set reports $build/reports
file mkdir $reports
file delete $reports/cts_latency.txt
estimate_parasitics -placement
foreach corner $corner_names {
  report_clock_latency -scenes $corner >> $reports/cts_latency.txt
}
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/cts_hold_paths.txt
set misses [report_corners cts]

# Save, and stop on a repair that did not close
if {$misses ne {}} {
  write_db $build/7_cts_failed.odb
  error "clock tree: repair left [join $misses {, }]; the database is 7_cts_failed.odb"
}
write_db $build/7_cts.odb
