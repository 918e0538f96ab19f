# Global placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set build $::env(FLOW_DIR)
read_db $build/3_scan_swap.odb
source $flow_dir/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Check the constraints
tee -variable setup_messages {check_setup -verbose}
foreach gap [regexp -all -inline -line {^Warning: .*$} $setup_messages] {
  lappend faults "constraints: $gap"
}

# Check the SRAMs
# Each must be fixed inside the core, on the manufacturing grid, in an orientation that keeps its pins on
# the M4 tracks (R0 or MY), with its pins on those tracks, and clear of every other SRAM.
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set m4_offset 12
set m4_pitch 48
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set origin [$inst getOrigin]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name has orientation [$inst getOrient]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $m4_offset) % $m4_pitch} {
      lappend faults "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# Check the supplies
# Every supply pin must sit on VDD or VSS, and both nets must be whole.
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open_supplies ne {}} {
  lappend faults "[llength $open_supplies] supply pins are not on their net, such as [lindex $open_supplies 0]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply $net: $message"
  }
}

if {$faults ne {}} {
  foreach fault $faults {
    puts "global placement: FAULT $fault"
  }
  error "global placement: [llength $faults] faults before placement"
}
puts "global placement: constraints, macros and supplies checked"

# Keep room for hold buffers beside the SRAM pins
# Every SRAM input needs about five hold buffers once the clock tree is built, so the placer keeps a strip along
# each SRAM's pin edge below full density. The strips go again before legalization, because taps lie in them.
set strips {}
foreach inst $macros {
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set x0 [expr {$x1 - $hold_room_width}]
  } else {
    set x0 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set x1 [expr {$x0 + $hold_room_width}]
  }
  lappend strips [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $hold_room_density]
}

# Place the cells
global_placement -timing_driven -routability_driven -density $place_density
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}
report_design_area
report_worst_slack -max
report_tns

write_db $build/4_global_place.odb
