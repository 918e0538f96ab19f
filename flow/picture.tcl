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

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
