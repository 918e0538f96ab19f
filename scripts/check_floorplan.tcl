# Floorplan and scan targets

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
foreach id {127 128 130 131 132 133 134 227 394} {
  suppress_message ODB $id
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set open 0
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Read the open items
# A failing item that signoff/pending lists as check_floorplan.ITEM is printed as OPEN with its reason and does
# not fail the check. A listed item that passes fails it, so that its row is removed.
set pending {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[info exists ::env(PENDING)]} {
  set pending_file $::env(PENDING)
}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach row [split [read $file] \n] {
    if {[regexp {^check_floorplan\.(\S+)\s+(.*)$} $row -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $file
}
proc result {item passed text} {
  if {[dict exists $::pending $item]} {
    set reason [dict get $::pending $item]
    dict unset ::pending $item
    if {!$passed} {
      puts [format "%-4s %-18s %s (pending: %s)" OPEN $item $text $reason]
      incr ::open
      return
    }
    puts [format "%-4s %-18s %s, but signoff/pending still lists it" FAIL $item $text]
    incr ::failures
    return
  }
  puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
  if {!$passed} {
    incr ::failures
  }
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
puts "check_floorplan: $::env(DEF), [llength $cells] cells and [llength $macros] SRAMs"

# Check the utilization
# Every placed cell but fill and decap counts, taps included, and the SRAMs, over the core.
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
# The base must read at most the 50% target, which routing only raises, and the final revision at most 56%.
set utilization [expr {100.0 * $area / $core_area}]
set aspect [expr {[$core dx] / double([$core dy])}]
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set ceiling [expr {$variant eq "final" ? $utilization_limit : $utilization_target}]
result utilization [expr {$utilization <= $ceiling}] \
  [format "%.2f%% of a %.1f x %.1f um core (%s revision, at most %.0f%%)" $utilization \
    [microns [$core dx]] [microns [$core dy]] $variant $ceiling]
result outline [expr {abs($aspect - 2.0) <= 0.05}] [format "core width over height %.3f (2:1)" $aspect]

# Check the keep-outs
# No cell may overlap an SRAM or its halo.
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      lappend intruders "[plain [$inst getName]] in the halo of [plain [$macro getName]]"
    }
  }
}
result keep-outs [expr {$intruders eq {}}] [expr {$intruders eq {} ? \
  "no cell within $macro_halo um of an SRAM" : "[llength $intruders] cells, such as [lindex $intruders 0]"}]

# Check the pin sides and layers
# mesh_* on the north edge (mesh_in_* west of the middle, mesh_out_* east), alloc_*, fill_* and replay_* on the
# south edge in that order from the west with fill_* about the middle, and the rest on the west edge.
# Each bus runs in bit order from west to east on the north and south edges.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {$pins eq {}} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  if {[regexp {^(mesh|alloc|fill|replay)_} $name -> group]} {
    set expected [expr {$group eq "mesh" ? "north" : "south"}]
    set layers [list $pin_layer_north_south]
  } else {
    set group west
    set expected west
    set layers {M4 M6}
  }
  if {$edge ne $expected || $layer ni $layers} {
    lappend misplaced "$name on the $edge edge in $layer"
    continue
  }
  if {[regexp {^mesh_in_} $name] && $x >= $middle} {
    lappend misplaced "$name east of the middle"
  }
  if {[regexp {^mesh_out_} $name] && $x <= $middle} {
    lappend misplaced "$name west of the middle"
  }
  if {$edge eq "south"} {
    lappend south_x($group) $x
  }
  if {$edge ne "west" && [regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    lappend bus_bits($bus) [list $bit $x]
  }
}
foreach bus [array names bus_bits] {
  set last -1
  foreach bit [lsort -integer -index 0 $bus_bits($bus)] {
    if {[lindex $bit 1] <= $last} {
      lappend misplaced "$bus is out of bit order at bit [lindex $bit 0]"
      break
    }
    set last [lindex $bit 1]
  }
}
foreach {west east} {alloc fill fill replay} {
  if {[info exists south_x($west)] && [info exists south_x($east)]
      && [tcl::mathfunc::max {*}$south_x($west)] >= [tcl::mathfunc::min {*}$south_x($east)]} {
    lappend misplaced "${west}_* pins reach east of ${east}_* pins"
  }
}
if {[info exists south_x(fill)]} {
  set fill_middle [expr {([tcl::mathfunc::min {*}$south_x(fill)] + [tcl::mathfunc::max {*}$south_x(fill)]) / 2}]
  if {abs($fill_middle - $middle) > 0.05 * [$die dx]} {
    lappend misplaced [format "fill_* pins centred %.1f um off the middle" [microns [expr {$fill_middle - $middle}]]]
  }
}
result pin-sides [expr {$misplaced eq {}}] [expr {$misplaced eq {} ? \
  "every port on its edge and layer, buses in bit order" : "[llength $misplaced] faults, such as [lindex $misplaced 0]"}]

# Check the SRAM placement and orientation
# Even banks face their pins west (R0) and odd banks east (MY). All SRAMs of a bank share the line SRAM's pin
# edge, the chain SRAMs stand above it and the context SRAM below it, the line SRAM stands at mid-height in its
# bank's column, and the line SRAMs of banks 0/1 and 2/3 stand back to back.
set bank_width [expr {([$core dx] - $west_strip_width * $dbu) / $bank_count}]
set macro_faults {}
foreach macro $macros {
  set name [plain [$macro getName]]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    lappend macro_faults "$name has no bank index"
    continue
  }
  set master [[$macro getMaster] getName]
  set expected [expr {$bank % 2 == 0 ? "R0" : "MY"}]
  if {[$macro getOrient] ne $expected} {
    lappend macro_faults "$name is [$macro getOrient], not $expected"
  }
  set box [$macro getBBox]
  set pin_edge($name) [expr {$bank % 2 == 0 ? [$box xMin] : [$box xMax]}]
  lappend bank_macros($bank) $macro
  if {$master eq "fakeram7_64x256"} {
    set line($bank) $macro
  }
}
foreach bank [lsort [array names bank_macros]] {
  if {![info exists line($bank)]} {
    lappend macro_faults "bank $bank has no line SRAM"
    continue
  }
  set line_box [$line($bank) getBBox]
  set column_x0 [expr {[$core xMin] + $west_strip_width * $dbu + $bank * $bank_width}]
  if {[$line_box xMin] < $column_x0 - $dbu || [$line_box xMax] > $column_x0 + $bank_width + $dbu} {
    lappend macro_faults "the line SRAM of bank $bank leaves its column"
  }
  set line_middle [expr {([$line_box yMin] + [$line_box yMax]) / 2}]
  if {abs($line_middle - ([$core yMin] + [$core yMax]) / 2) > $dbu} {
    lappend macro_faults "the line SRAM of bank $bank is not at mid-height"
  }
  foreach macro $bank_macros($bank) {
    set name [plain [$macro getName]]
    set box [$macro getBBox]
    if {$pin_edge($name) != $pin_edge([plain [$line($bank) getName]])} {
      lappend macro_faults "$name does not share the pin edge of its line SRAM"
    }
    set master [[$macro getMaster] getName]
    if {$master eq "fakeram7_64x28" && [$box yMin] < [$line_box yMax]} {
      lappend macro_faults "$name is not above its line SRAM"
    }
    if {$master eq "fakeram_32x46" && [$box yMax] > [$line_box yMin]} {
      lappend macro_faults "$name is not below its line SRAM"
    }
  }
}
foreach {west east} {0 1 2 3} {
  if {[info exists line($west)] && [info exists line($east)]
      && [[$line($west) getBBox] xMax] != [[$line($east) getBBox] xMin]} {
    lappend macro_faults "the line SRAMs of banks $west and $east are not back to back"
  }
}
result macros [expr {$macro_faults eq {} && [llength $macros] == 16}] [expr {$macro_faults eq {} ? \
  "[llength $macros] SRAMs in [array size bank_macros] banks, pin edges toward their logic" : \
  "[llength $macro_faults] faults, such as [lindex $macro_faults 0]"}]

# Check the registers
# Every flop must be a scan flop, and none may have an asynchronous reset. A spare flop (spare_*_flop) stays
# off the chains with SE and SI tied low, and is counted apart.
set scan_flops {}
set spare_flops {}
set plain_flops {}
set spare_faults {}
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_*_flop [$inst getName]]} {
    lappend spare_flops $inst
    if {![tied_low [$inst findITerm SE]] || ![tied_low [$inst findITerm SI]]} {
      lappend spare_faults "spare flop [plain [$inst getName]] has SE or SI untied"
    }
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend plain_flops "[plain [$inst getName]] ($master)"
  }
}
result scan-flops [expr {$plain_flops eq {} && $scan_flops ne {}}] [expr {$plain_flops eq {} ? \
  "[llength $scan_flops] scan flops, no other register" : "[llength $plain_flops] registers without scan, such as [lindex $plain_flops 0]"}]

# Trace the scan chains
# A chain runs from scan_in[i] through SI and QN of each flop, and through buffers, to scan_out[i].
proc next_flop {net} {
  set nets [list $net]
  set found {}
  for {set depth 0} {$nets ne {} && $depth < 16} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
          lappend found [list out $chain]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    if {$found ne {}} {
      return [expr {[llength $found] == 1 ? [lindex $found 0] : [list fork [llength $found]]}]
    }
    set nets $next_nets
  }
  return {}
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[$net getBTerms] ne {}} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set net NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  return unknown
}
set chain_faults {}
set lengths {}
set on_chain 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing"
    continue
  }
  set step [next_flop [$bterm getNet]]
  set count 0
  set roots {}
  while {[lindex $step 0] eq "flop" && $count <= [llength $scan_flops]} {
    set flop [lindex $step 1]
    incr count
    dict set roots [clock_root $flop] 1
    set step [next_flop [[$flop findITerm QN] getNet]]
  }
  if {$count == 0} {
    continue
  }
  set on_chain [expr {$on_chain + $count}]
  if {[lindex $step 0] eq "fork"} {
    lappend chain_faults "chain $chain forks into [lindex $step 1] scan inputs after $count flops"
  } elseif {[lindex $step 0] ne "out" || [lindex $step 1] != $chain} {
    lappend chain_faults "chain $chain does not end at scan_out\[$chain\]"
  }
  if {$chain == 15 && [dict keys $roots] ne {cfg_clk}} {
    lappend chain_faults "chain 15 holds flops on [join [dict keys $roots] {, }]"
  }
  if {$chain < 15} {
    lappend lengths $count
    if {"cfg_clk" in [dict keys $roots]} {
      lappend chain_faults "chain $chain holds cfg_clk flops"
    }
  }
}
if {$on_chain == 0} {
  result chains 0 "no chains yet: every scan input drives no scan flop"
} else {
  if {$on_chain != [llength $scan_flops]} {
    lappend chain_faults "$on_chain of [llength $scan_flops] scan flops are on a chain"
  }
  set chain_faults [concat $chain_faults $spare_faults]
  if {[llength $lengths] == 15 && [tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
    lappend chain_faults "chains 0 to 14 hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  }
  result chains [expr {$chain_faults eq {}}] [expr {$chain_faults eq {} ? \
    "16 chains, chains 0 to 14 within 10%, chain 15 on cfg_clk alone[expr {$spare_flops eq {} ? {} : \
      ", [llength $spare_flops] spare flops off the chains"}]" : \
    "[llength $chain_faults] faults, such as [lindex $chain_faults 0]"}]
}

# Check the routing layers
# Signals stay on M1 to M7 in the flow's settings and in any wire already drawn, and the supplies come in on M9.
set layer_faults {}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  set highest [lindex [split $range -] 1]
  if {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $top_level} {
    lappend layer_faults "the settings route up to $highest"
  }
}
if {$top_signal_layer ne "M7"} {
  lappend layer_faults "the top signal layer is $top_signal_layer"
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend layer_faults "[plain [$net getName]] is routed on [$layer getName]"
      break
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $layers] ne [list $supply_pin_layer]} {
    lappend layer_faults "$net has pins on [join [dict keys $layers] {, }]"
  }
}
result routing-layers [expr {$layer_faults eq {}}] [expr {$layer_faults eq {} ? \
  "signals $signal_layers, clocks $clock_layers, $wired routed nets within $top_signal_layer, supply pins on $supply_pin_layer" : \
  "[llength $layer_faults] faults, such as [lindex $layer_faults 0]"}]

foreach item [dict keys $pending] {
  puts [format "%-4s %-18s %s" FAIL $item "signoff/pending lists an item that this check does not have"]
  incr failures
}
puts "check_floorplan: $failures items failed, $open open"
exit [expr {$failures > 0}]
