# Placement picture

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# Drop the power grid from the picture
# The viewer's display controls need a window, so the straps are removed from this copy instead.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
# Mark the spare clusters
# Without a window the viewer draws no highlight, so each cluster gets a square of M6 obstruction in this
# copy, which the picture shows in that layer's colour. It is drawn three times over to stand out from the cells.
set block [ord::get_db_block]
set mark_layer [[ord::get_db_tech] findLayer M6]
set mark [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[string match spare_*_tie [$inst getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set layer_pass 0} {$layer_pass < 3} {incr layer_pass} {
      odb::dbObstruction_create $block $mark_layer [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}]
    }
  }
}

# Mark the spare cells that a change uses
# A used spare has a pin other than its clock on a net other than its cluster's tie net. Its mark is larger and on
# M4, so that it shows in another colour.
set used_layer [[ord::get_db_tech] findLayer M4]
set used_mark [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
set used_spares 0
set used_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_([^_]+)$} [$inst getName] -> cluster kind] || $kind eq "tie"} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[$net getName] ne "spare_${cluster}_low"} {
      set used 1
    }
  }
  if {$used} {
    incr used_spares
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getName] ne "CLK"} {
        dict set used_nets [$net getName] 1
      }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set layer_pass 0} {$layer_pass < 3} {incr layer_pass} {
      odb::dbObstruction_create $block $used_layer [expr {$x - $used_mark}] [expr {$y - $used_mark}] \
        [expr {$x + $used_mark}] [expr {$y + $used_mark}]
    }
  }
}
puts "picture: $used_spares spare cells in use"

# Keep only the wires of the nets on used spares
# A routed layout is drawn for its change, so every other signal wire is left out of this copy.
set drawn_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[dict exists $used_nets [$net getName]]} {
    incr drawn_nets
  } else {
    odb::dbWire_destroy $wire
  }
}
if {$drawn_nets} {
  puts "picture: wires of $drawn_nets nets drawn"
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
