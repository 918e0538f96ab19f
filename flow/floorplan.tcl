# Floorplan, macros, pins and taps

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set build $::env(FLOW_DIR)

read_verilog $::env(NETLIST)
link_design mshr

# Make the die, rows and tracks
# The core is given in whole rows and sites, and the die adds the margin on every side.
set core_right [expr {$core_margin + $core_sites * $site_width}]
set core_top [expr {$core_margin + $core_rows * $row_height}]
set die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]]
set core_area [list $core_margin $core_margin $core_right $core_top]
initialize_floorplan -site $site -die_area [lmap value $die_area {format %.3f $value}] \
  -core_area [lmap value $core_area {format %.3f $value}]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# Cut the core into the west strip and four bank columns
# Column edges go on the site grid, so the rows beside the SRAMs end cleanly.
set bank_width [expr {($core_x1 - $core_x0 - $west_strip_width) / $bank_count}]
for {set bank 0} {$bank <= $bank_count} {incr bank} {
  set edge [expr {$core_x0 + $west_strip_width + $bank * $bank_width}]
  set column_edge($bank) [expr {round($edge / $site_width) * $site_width}]
}
puts [format "floorplan: core %.3f x %.3f um, bank columns %.3f um" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $bank_width]

# Find the SRAMs of each bank
# The bank index is the first number after "bank" in the instance name, so the query holds while the RTL changes.
proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    error "floorplan: no bank index in the name of SRAM $name"
  }
  lappend srams($bank,[[$inst getMaster] getName]) $inst
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  foreach {master count} {fakeram7_64x256 1 fakeram_32x46 1 fakeram7_64x28 2} {
    if {![info exists srams($bank,$master)] || [llength $srams($bank,$master)] != $count} {
      error "floorplan: bank $bank needs exactly $count $master"
    }
  }
  set srams($bank,fakeram7_64x28) [lsort -command compare_names $srams($bank,fakeram7_64x28)]
}

# Place the SRAMs
# Even banks face their pins west and odd banks east, so the line SRAMs of banks 0/1 and 2/3 stand back to back,
# and all four SRAMs of a bank share one pin edge toward the bank's logic. Heights go on the M4 track pitch,
# which keeps every SRAM pin on a track.
set track_pitch 0.048
set line_master [[lindex $srams(0,fakeram7_64x256) 0] getMaster]
set line_width [microns [$line_master getWidth]]
set line_height [microns [$line_master getHeight]]
set line_y [expr {round((($core_y0 + $core_y1 - $line_height) / 2.0) / $track_pitch) * $track_pitch}]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  if {$bank % 2 == 0} {
    set orient R0
    set pin_edge [expr {$column_edge([expr {$bank + 1}]) - $line_width}]
  } else {
    set orient MY
    set pin_edge [expr {$column_edge($bank) + $line_width}]
  }

  # Stack the chain SRAMs above and the context SRAM below the line SRAM
  set stack [list [lindex $srams($bank,fakeram7_64x256) 0] $line_y]
  set y [expr {$line_y + $line_height}]
  foreach inst $srams($bank,fakeram7_64x28) {
    set y [expr {ceil(($y + $macro_stack_gap) / $track_pitch) * $track_pitch}]
    lappend stack $inst $y
    set y [expr {$y + [microns [[$inst getMaster] getHeight]]}]
  }
  set context [lindex $srams($bank,fakeram_32x46) 0]
  set y [expr {$line_y - $macro_stack_gap - [microns [[$context getMaster] getHeight]]}]
  lappend stack $context [expr {floor($y / $track_pitch) * $track_pitch}]

  foreach {inst y} $stack {
    set width [microns [[$inst getMaster] getWidth]]
    set x [expr {$orient eq "R0" ? $pin_edge : $pin_edge - $width}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: bank %d %-16s %-3s at %8.3f %8.3f" $bank [[$inst getMaster] getName] $orient \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
}

# Place the pins
# Each group is spread evenly over its stretch of edge, in the order given and each bus in bit order,
# from west to east on the north and south edges and from north to south on the west edge. A pin snaps to the
# nearest free track, and the placer reports every snap (PPL-0070), so that note is kept quiet.
suppress_message PPL 70
proc group_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" $name -> - index]} {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] $name]
      }
    }
    if {$bits eq {}} {
      error "floorplan: no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}
proc spread_pins {ports layer edge from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      north {set location [list $position $::die_y1]}
      south {set location [list $position 0]}
      west  {set location [list 0 $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts [format "floorplan: %3d pins on the %s edge, %s, from %.1f to %.1f um" $count $edge $layer $from $to]
}
set middle [expr {$die_x1 / 2.0}]
set north_west [group_ports {mesh_in_credit mesh_in_valid mesh_in_vc mesh_in_kind mesh_in_flit}]
set north_east [group_ports {mesh_out_flit mesh_out_kind mesh_out_vc mesh_out_valid mesh_out_credit}]
spread_pins $north_west $pin_layer_north_south north $pin_corner_keepout $middle
spread_pins $north_east $pin_layer_north_south north $middle [expr {$die_x1 - $pin_corner_keepout}]

# Centre the fill pins on the south edge between the allocation and replay pins
set allocation [group_ports {alloc_valid alloc_ready alloc_addr alloc_ctx}]
set fill [group_ports {fill_valid fill_beat fill_state fill_ctx fill_data}]
set replay [group_ports {replay_valid replay_ready replay_type replay_requester replay_txn replay_addr replay_ctx}]
set south_side [expr {max([llength $allocation], [llength $replay]) + [llength $fill] / 2.0}]
set south_pitch [expr {($middle - $pin_corner_keepout) / $south_side}]
set fill_from [expr {$middle - [llength $fill] * $south_pitch / 2.0}]
set fill_to [expr {$middle + [llength $fill] * $south_pitch / 2.0}]
spread_pins $allocation $pin_layer_north_south south [expr {$fill_from - [llength $allocation] * $south_pitch}] $fill_from
spread_pins $fill $pin_layer_north_south south $fill_from $fill_to
spread_pins $replay $pin_layer_north_south south $fill_to [expr {$fill_to + [llength $replay] * $south_pitch}]

# Put the clocks and resets at mid-height on the west edge
set west_upper [group_ports {axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb axi_bvalid axi_bready axi_bresp}]
set west_middle [group_ports {scan_en test_mode cfg_rst_n rst_n cfg_clk clk}]
set west_lower [group_ports {axi_arvalid axi_arready axi_araddr axi_rvalid axi_rready axi_rdata axi_rresp scan_in scan_out}]
set west_ports [lreverse [concat $west_upper $west_middle $west_lower]]
spread_pins $west_ports $pin_layer_west west $pin_corner_keepout [expr {$die_y1 - $pin_corner_keepout}]

# Check that every port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "floorplan: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}

# Cut the rows around the SRAMs and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/1_floorplan.odb
