# Scan flop swap

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set build $::env(FLOW_DIR)
read_db $build/2_power_grid.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Refuse flops without a scan twin
# Only DFFHQNx1 to x3 have one (SDFH); a flop with an asynchronous reset or a latch has none.
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![regexp {^DFFHQNx[1-3]_} $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
if {$others ne {}} {
  error "scan: [llength $others] registers have no scan twin, such as [lindex $others 0]"
}

# Swap each flop for its scan twin
# SI takes the flop's own output until the chains are stitched after placement, so that shift holds the state.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}_scan]
  foreach term {CLK D QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_$term]
    }
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops"

write_db $build/3_scan_swap.odb
