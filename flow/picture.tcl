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
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
