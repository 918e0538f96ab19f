# Scan chain stitching

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set build $::env(FLOW_DIR)
read_db $build/4_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 15
set balance_limit 0.10

# Trace a clock port to its flops
# The walk passes buffers and goes through a clock gate from CLK to GCLK, so flops behind a gate join its clock.
# Any other cell on a clock net stops the stage, because its flops would belong to no chain.
proc clock_flops {port} {
  set nets [list [[$::block findBTerm $port] getNet]]
  set flops {}
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        error "scan: clock $port reaches [$inst getName] ($master) at $pin"
      }
    }
  }
  return $flops
}

# Sort the flops by clock
set clk_flops [clock_flops clk]
set cfg_flops [clock_flops cfg_clk]
foreach inst $clk_flops {
  set domain([$inst getName]) clk
}
foreach inst $cfg_flops {
  if {[info exists domain([$inst getName])]} {
    error "scan: [$inst getName] is clocked by both clk and cfg_clk"
  }
  set domain([$inst getName]) cfg_clk
}
set unclocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "scan: [$inst getName] ($master) is not a scan flop"
  }
  if {[string match SDFH* $master] && ![info exists domain([$inst getName])]} {
    lappend unclocked [$inst getName]
  }
}
if {$unclocked ne {}} {
  error "scan: [llength $unclocked] scan flops have neither clock, such as [lindex $unclocked 0]"
}
puts "scan: [llength $clk_flops] flops on clk, [llength $cfg_flops] on cfg_clk"

# Pair each first synchronizer stage with its second
# A first stage is left out of the ordering and put back right in front of its second stage,
# so that no chain ends on it.
set first_stages {}
foreach inst [concat $clk_flops $cfg_flops] {
  set name [$inst getName]
  if {![regexp {^(.*[.])stage1([$].*)?$} $name -> prefix suffix]} {
    continue
  }
  set partner [$block findInst ${prefix}stage2$suffix]
  if {$partner eq "NULL"} {
    error "scan: no second stage for $name"
  }
  if {$domain($name) ne $domain([$partner getName])} {
    error "scan: $name and [$partner getName] are on different clocks"
  }
  set first_stage([$partner getName]) $inst
  lappend first_stages $inst
}
puts "scan: [llength $first_stages] synchronizer first stages"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in bands
# Bands are a whole number of rows high. The height balances the run across each band against the
# zigzag within it, for flops spread evenly over the area.
proc serpentine {flops upward} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[centre $inst]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], 1)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1)}]
  set row [expr {round($::row_height * $::dbu)}]
  set band [expr {max($row, round(sqrt(3.0 * $width * $height / [llength $flops]) / $row) * $row)}]
  set bottom [lindex $ys 0]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set index [expr {($y - $bottom) / $band}]
    if {!$upward} {
      set index [expr {-$index}]
    }
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Order a chain as a loop
# The chain climbs the west half of its area and comes down the east half, so both ends lie at the bottom,
# nearest the scan pins on the lower west edge.
proc loop_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [centre $inst] 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
  return [concat [serpentine $west 1] [serpentine $east 0]]
}

# Put the first stages back
proc with_first_stages {order} {
  set result {}
  foreach inst $order {
    if {[info exists ::first_stage([$inst getName])]} {
      lappend result $::first_stage([$inst getName])
    }
    lappend result $inst
  }
  return $result
}

# Cut the clk flops into columns of equal count
# Chain 0 is the westmost column. Each column is ordered on its own.
set placed {}
foreach inst $clk_flops {
  if {$inst ni $first_stages} {
    lappend placed [list $inst [lindex [centre $inst] 0]]
  }
}
set placed [lmap item [lsort -integer -index 1 $placed] {lindex $item 0}]
set total [llength $placed]
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set count [expr {$total / $clk_chains + ($chain < $total % $clk_chains)}]
  set chains($chain) [with_first_stages [loop_order [lrange $placed $start [expr {$start + $count - 1}]]]]
  incr start $count
}

# Give the cfg_clk flops the last chain
set placed {}
foreach inst $cfg_flops {
  if {$inst ni $first_stages} {
    lappend placed $inst
  }
}
set chains($clk_chains) [with_first_stages [loop_order $placed]]
set chain_count [expr {$clk_chains + 1}]

# Check the balance of the clk chains
set lengths [lmap chain [lsort -integer [array names chains]] {llength $chains($chain)}]
set clk_lengths [lrange $lengths 0 [expr {$clk_chains - 1}]]
set shortest [tcl::mathfunc::min {*}$clk_lengths]
set longest [tcl::mathfunc::max {*}$clk_lengths]
if {$longest > (1 + $balance_limit) * $shortest} {
  error "scan: clk chains range from $shortest to $longest flops, more than [expr {round(100 * $balance_limit)}]% apart"
}

# Check that no chain ends on a first stage
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[lindex $chains($chain) end] in $first_stages} {
    error "scan: chain $chain ends on the first synchronizer stage [[lindex $chains($chain) end] getName]"
  }
}

# Find the nets that carry scan_en
# Placement may have built a tree of buffers and inverter pairs on scan_en. An enable on a net of the
# tree at even inversion stays where it is, and any other goes back to the port.
set enable_nets {}
set tree [list [[$block findBTerm scan_en] getNet] 0]
while {$tree ne {}} {
  set tree [lassign $tree net inverted]
  if {!$inverted} {
    lappend enable_nets $net
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
      lappend tree [[[$iterm getInst] findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
    }
  }
}

# Free a scan output from its tie
# Synthesis drives each tied output from a tie cell, directly or through a buffer. The buffer stays as the
# port's driver and only its input moves.
proc scan_output_load {chain} {
  set bterm [$::block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan: scan_out\[$chain\] has no driver"
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $master]} {
    $bterm disconnect
    return $bterm
  }
  set input [[$driver getInst] findITerm A]
  set tie [[$input getNet] getFirstOutput]
  if {![regexp {^(BUF|HB)} $master] || $tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is driven by [[$driver getInst] getName] ($master), not by a tie"
  }
  $input disconnect
  return $input
}

# Stitch the chains
# SDFH has only QN, so each flop inverts the bit that it passes on.
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position instance"
set enables_moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set previous [$bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $previous
  }
  set wire 0
  set last_x [[$bterm getBBox] xMin]
  set last_y [[$bterm getBBox] yMin]
  set position 0
  foreach inst $chains($chain) {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set enable [$inst findITerm SE]
    if {[$enable getNet] ni $enable_nets} {
      $enable disconnect
      $enable connect [lindex $enable_nets 0]
      incr enables_moved
    }
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_QN"]
      $output connect $previous
    }
    lassign [centre $inst] x y
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }
  set load [scan_output_load $chain]
  $load connect $previous
  set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  incr wire [expr {abs([$box xMin] - $last_x) + abs([$box yMin] - $last_y)}]
  puts [format "scan: chain %2d, %4d flops on %-7s %6.0f um of wire" $chain $position \
    $domain([[lindex $chains($chain) 0] getName]) [expr {$wire / double($dbu)}]]
}
close $chain_file
puts "scan: clk chains from $shortest to $longest flops, $enables_moved scan enables moved to scan_en"

# Remove ties left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm [expr {[$inst findITerm L] eq "NULL" ? "H" : "L"}]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

write_db $build/4_1_scan_stitch.odb
