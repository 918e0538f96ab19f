# Damaged copy for the placement checks

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(FLOW_DIR)/3_scan_swap.odb
set block [ord::get_db_block]

# Turn one line SRAM over and move another SRAM onto it
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set line [lindex [lsearch -all -inline -glob [lmap inst $macros {list [[$inst getMaster] getName] $inst}] fakeram7_64x256*] 0 1]
set other [lindex $macros [expr {[lsearch $macros $line] == 0 ? 1 : 0}]]
foreach inst [list $line $other] {
  $inst setPlacementStatus PLACED
}
$line setOrient MX
$other setLocation {*}[$line getOrigin]
foreach inst [list $line $other] {
  $inst setPlacementStatus FIRM
}

# Take one cell off its supply
foreach inst [$block getInsts] {
  set supply [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && $supply ne "NULL"} {
    $supply disconnect
    break
  }
}
puts "damage: [$line getName] turned to MX, [$other getName] moved onto it, [$inst getName] taken off VDD"

file mkdir $::env(DAMAGED_DIR)
write_db $::env(DAMAGED_DIR)/3_scan_swap.odb
