# Final revision on the base floorplan

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set build $::env(FLOW_DIR)
set floorplan $build/0_base_floorplan.def

read_verilog $::env(NETLIST)
link_design mshr
set block [ord::get_db_block]
set db [ord::get_db]

# Make the supply nets and pins that the base's grid is drawn on
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
}

# Make the taps of the base
# The floorplan DEF only places cells that exist, so every cell that it holds and the netlist lacks is made first.
# An SRAM must come from the netlist under its base name.
set file [open $floorplan]
set in_components 0
set taps 0
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$master isBlock]} {
      error "floorplan: the final netlist has no $master_name named $name"
    }
    odb::dbInst_create $block $master $name
    incr taps
  }
}
close $file
puts "floorplan: made $taps taps of the base"

# Read the die, rows, tracks, pins, SRAM places and grid
# A name in the DEF that the final lacks is only a warning there, so any such warning stops the stage.
tee -variable floorplan_messages [list read_def -floorplan_initialize $floorplan]
set skipped [regexp -all -inline -line {^.*ODB-024[6-9].*$} $floorplan_messages]
if {$skipped ne {}} {
  error "floorplan: [llength $skipped] names of the base are missing from the final, the first: [lindex $skipped 0]"
}

# Check that every port has a pin and every SRAM its place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "floorplan: [llength $unplaced] ports of the final have no pin in the base, such as [lindex $unplaced 0]"
}
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: SRAM [$inst getName] has no place in the base"
  }
  incr srams
}
puts "floorplan: [llength [$block getBTerms]] pins and $srams SRAMs in the base's places"

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/2_power_grid.odb
