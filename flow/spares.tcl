# Spare cells

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/spare_cells.tcl
set build $::env(FLOW_DIR)
read_db $build/4_1_scan_stitch.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [expr {round($row_height * $dbu)}]

# Lay out a cluster in two rows
# The tie cell sits among the cells that it ties.
set cluster_rows {{flop nand nor tie inv0 inv1} {buf hb1 hb3 aoi22 oai22 ao22}}
set kinds [dict merge $spare_cells [list tie $spare_tie]]
set cluster_width 0
foreach cells $cluster_rows {
  set width 0
  foreach kind $cells {
    set master [$db findMaster [dict get $kinds $kind]]
    if {$master eq "NULL"} {
      error "spares: the kit has no [dict get $kinds $kind]"
    }
    incr width [$master getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
if {[lsort [concat {*}$cluster_rows]] ne [lsort [dict keys $kinds]]} {
  error "spares: the cluster layout does not hold every kind of spare_cells once"
}

# Index the row segments by height
# Rows stop at the SRAM halos, so a cluster that fits two stacked segments lies in standard-cell area.
set segments {}
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
proc row_spans {y x0 x1} {
  if {[dict exists $::segments $y]} {
    foreach span [dict get $::segments $y] {
      if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
        return 1
      }
    }
  }
  return 0
}

# Find the free spot nearest a target
# The cluster keeps clear of those already placed. Returns its lower left corner.
set taken {}
proc cluster_spot {x y} {
  set best {}
  set best_distance 0
  set width $::cluster_width
  set site [expr {round($::site_width * [$::block getDbUnitsPerMicron])}]
  dict for {row_y spans} $::segments {
    set upper [expr {$row_y + $::row}]
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set left [expr {$x0 + (($left - $x0) / $site) * $site}]
      if {![row_spans $upper $left [expr {$left + $width}]]} {
        continue
      }
      set clear 1
      foreach box $::taken {
        lassign $box bx0 by0 bx1 by1
        if {$left < $bx1 && $left + $width > $bx0 && $row_y < $by1 && $upper + $::row > $by0} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set distance [expr {hypot($left + $width / 2 - $x, $upper - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $left $row_y]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "spares: no room for a cluster near ([expr {$x / double([$::block getDbUnitsPerMicron])}],\
      [expr {$y / double([$::block getDbUnitsPerMicron])}])"
  }
  lassign $best left bottom
  set gap [expr {2 * $::row}]
  lappend ::taken [list [expr {$left - $gap}] [expr {$bottom - $gap}] [expr {$left + $width + $gap}] \
    [expr {$bottom + 2 * $::row + $gap}]]
  return $best
}

# Spread a grid over the bank columns
set strip_edge [expr {[$core xMin] + round($west_strip_width * $dbu)}]
lassign $spare_grid columns rows
set targets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $rows} {incr grid_row} {
    set x [expr {$strip_edge + round(($column + 0.5) * ([$core xMax] - $strip_edge) / $columns)}]
    set y [expr {[$core yMin] + round(($grid_row + 0.5) * [$core dy] / $rows)}]
    lappend targets grid${column}_$grid_row [list $x $y]
  }
}

# Stack a denser column in the west strip
for {set index 0} {$index < $spare_strip_clusters} {incr index} {
  set x [expr {([$core xMin] + $strip_edge) / 2}]
  set y [expr {[$core yMin] + round(($index + 0.5) * [$core dy] / $spare_strip_clusters)}]
  lappend targets strip$index [list $x $y]
}

# Group the allocation intake's cells
# A few rounds of k-means from groups cut by x give the centres of its groups of cells.
set intake {}
foreach inst [$block getInsts] {
  if {[string match $spare_intake_cells [$inst getName]]} {
    set box [$inst getBBox]
    lappend intake [list [$box xCenter] [$box yCenter]]
  }
}
if {[llength $intake] < $spare_intake_clusters} {
  error "spares: only [llength $intake] cells match $spare_intake_cells"
}
set intake [lsort -integer -index 0 $intake]
set centres {}
set group_size [expr {[llength $intake] / $spare_intake_clusters}]
for {set group 0} {$group < $spare_intake_clusters} {incr group} {
  lappend centres [lindex $intake [expr {$group * $group_size + $group_size / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
  set sums [lrepeat $spare_intake_clusters {0 0 0}]
  foreach point $intake {
    lassign $point x y
    set nearest 0
    set nearest_distance -1
    set index 0
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {double($cx - $x) * ($cx - $x) + double($cy - $y) * ($cy - $y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    lassign [lindex $sums $nearest] sx sy count
    lset sums $nearest [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  }
  set centres [lmap sum $sums centre $centres {
    lassign $sum sx sy count
    expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : $centre}
  }]
}
set index 0
foreach centre $centres {
  lappend targets intake$index $centre
  incr index
}
puts "spares: [llength $intake] cells of the allocation intake in $spare_intake_clusters groups"

# Place and tie the clusters
# Every input is tied low, the flop's D, SE and SI included, and no output is connected. The flop's clock pin
# stays open until the clock trees stand.
# Two grid points on one SRAM can both be pushed to the same edge of it, and the second is then left out.
set created 0
set crowded [expr {round([$core dy] / $rows / 3)}]
set grid_spots {}
dict for {cluster target} $targets {
  set spot [cluster_spot {*}$target]
  lassign $spot left bottom
  if {[string match grid* $cluster]} {
    set near 0
    foreach other $grid_spots {
      if {hypot([lindex $other 0] - $left, [lindex $other 1] - $bottom) < $crowded} {
        set near 1
      }
    }
    if {$near} {
      puts "spares: $cluster left out beside another grid cluster"
      continue
    }
    lappend grid_spots $spot
  }
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $low
  set y $bottom
  foreach cells $cluster_rows {
    set x $left
    foreach kind $cells {
      if {$kind eq "tie"} {
        set inst $tie
      } else {
        set inst [odb::dbInst_create $block [$db findMaster [dict get $spare_cells $kind]] spare_${cluster}_$kind]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            $iterm connect $low
          }
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      incr created
    }
    incr y $row
  }
}
global_connect

# Remove clusters for the failure check of this stage
# A run with clusters removed stops before it writes the database.
if {[info exists ::env(SPARE_DROP)]} {
  foreach inst [$block getInsts] {
    if {[string match spare_$::env(SPARE_DROP)_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  puts "spares: clusters $::env(SPARE_DROP) removed"
}

# Keep repair off the spare gates
# The flops stay free, because the tree builder stops on a dont_touch register.
set_dont_touch [get_cells spare_*]
unset_dont_touch [get_cells spare_*_flop]
set_dont_touch [get_nets spare_*_low]

# Check the reach of the clusters
set clusters [spare_clusters $block]
lassign [spare_reach $block $clusters $spare_sample_step] reach reach_x reach_y
puts [format "spares: %d clusters, %d cells, every row within %.1f um of a cluster, farthest at (%.1f, %.1f)" \
  [dict size $clusters] $created $reach $reach_x $reach_y]
if {$reach > $spare_reach} {
  puts [format "spares: FAULT the row at (%.1f, %.1f) lies %.1f um from the nearest cluster, more than %.1f um" \
    $reach_x $reach_y $reach $spare_reach]
  error "spares: the clusters leave standard-cell area out of reach"
}
if {[info exists ::env(SPARE_DROP)]} {
  error "spares: the reach check passed with clusters removed"
}

# Report the clusters
set reports $build/reports
file mkdir $reports
set file [open $reports/spares.txt w]
puts $file "cluster x_um y_um"
dict for {cluster centre} $clusters {
  lassign $centre x y
  puts $file [format "%s %.2f %.2f" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file
set area 0
set counts {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_.+_([^_]+)$} [$inst getName] -> kind]} {
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    dict incr counts [[$inst getMaster] getName]
  }
}
dict for {master count} $counts {
  puts "spares: $count $master"
}
puts [format "spares: %.1f um2 of cells, %.2f%% of the core" [expr {$area / ($dbu * $dbu)}] \
  [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

write_db $build/4_2_spares.odb
