# LEF abstract of the block

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set build $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)

# Read the routed block
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_db $build/final.odb
set block [ord::get_db_block]
set top [$block getName]

# Write the abstract
# Each layer in use is blocked over the whole block, which leaves the integrator the pins alone.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# List the pins by layer
set layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [$bterm getSigType] [[$box getTechLayer] getName] 1
    }
  }
}
dict for {kind used} $layers {
  puts "views: [string tolower $kind] pins on [join [lsort [dict keys $used]] {, }]"
}
puts "views: wrote $top.lef with [llength [$block getBTerms]] pins"
