# Timing model and parasitics of one corner

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(CORNER)
set build $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)

# Read the physical views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Read this corner alone
# With several corners loaded, the model of every corner gets the slow clock to output. The libraries are the
# dated ones that the layout stages time with, because the kit holds a second, newer fast RVT library.
set library_dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $library_dates {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.$suffix
  }
}
# The SRAMs have one typical view, which the constraints derate twice as much at every corner.
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $build/final.odb
set top [[ord::get_db_block] getName]

# Read the constraints of the model, with the tree built
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]

# Read the parasitics of the routed block
# They come from the open extraction that sign-off runs, with the same rules and cut resistances. The router's
# own extraction read 8% more wire capacitance, which slowed the paths from the input ports and left the FF
# model up to 2.7 ps above sign-off in hold at those ports.
read_spef $::env(SPEF)
file copy -force $::env(SPEF) $views/${top}_$corner.spef
puts [format "views: %s setup slack %.1f ps, hold slack %.1f ps" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Write the timing model
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "views: wrote ${top}_$corner.lib and ${top}_$corner.spef"
