# Hold slack through gates with twin inputs

set corner $::env(CORNER)
set side $::env(SIDE)
set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT)
set repository [file normalize [file join [file dirname [info script]] ..]]
puts "twin_slack: $side timer, corner $corner"

# Read the libraries of the corner
# The router side reads the dated libraries that the layout stages time with. The sign-off side reads the list
# that the sign-off's own timing script of this corner names.
if {$side eq "router"} {
  set library_dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $library_dates {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.$suffix
    }
  }
  foreach macro {fakeram7_64x256 fakeram_32x46 fakeram7_64x28} {
    lappend libraries $platform_dir/lib/NLDM/$macro.lib
  }
} else {
  set timing_script $::env(SIGNOFF_DIR)/timing/func/$corner/sta.tcl
  regexp -line {^set ::so::libs (.*)$} [exec cat $timing_script] -> library_list
  set libraries [eval concat $library_list]
}
foreach library $libraries {
  read_liberty $library
}
puts "twin_slack: [llength $libraries] libraries read"

# Read the routed database
if {$side eq "router"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeram_32x46 fakeram7_64x28} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_db $::env(FLOW_DIR)/final.odb
} else {
  read_db $::env(SIGNOFF_DIR)/layout/final.odb
}

# Read the sign-off's parasitics ahead of the constraints
# The budgets count from the mean clock arrival, which the constraints read when they are sourced, so the
# sign-off's timer holds the parasitics already by then.
if {$side ne "router"} {
  read_spef $::env(SIGNOFF_DIR)/parasitics/$corner.spef
}

# Read the functional constraints with the tree built
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [expr {$corner eq "SS" ? "slow" : "fast"}] SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
# The model's copy of the constraints, without the driving cell, can stand in for them.
set constraints_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "$repository/constraints"}]
source $constraints_dir/func.sdc
puts "twin_slack: constraints from $constraints_dir"
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Run a setting of the timer, if one is named
if {[info exists ::env(TIMER_HOOK)]} {
  source $::env(TIMER_HOOK)
  puts "twin_slack: timer setting from $::env(TIMER_HOOK)"
}

# Read the parasitics
# The router side reads the SPEF of this corner's timing model. Release 1.0 wrote it from the router's own
# extraction, and later builds from the open extraction that sign-off also runs.
if {$side eq "router"} {
  read_spef $::env(FLOW_DIR)/views/[[ord::get_db_block] getName]_$corner.spef
} else {
  read_spef $::env(SIGNOFF_DIR)/parasitics/$corner.spef
}
puts [format "twin_slack: worst setup %.2f ps, worst hold %.2f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Take the hold slack at the twin pins of every listed gate
# The pin property is in the units of the constraints (ps).
set listing [open $::env(TWINS)]
set result [open $out w]
puts $result "gate\tcell\tnet\tpins\thold_ps\tsetup_ps"
set gates 0
while {[gets $listing line] >= 0} {
  if {![string match "  *" $line] || [llength $line] < 5} {
    continue
  }
  set pins [lassign $line gate cell net]
  if {![string match *_ASAP7_75t_* $cell]} {
    continue
  }
  set gate [string trimleft $gate \\]
  set hold 1e30
  set setup 1e30
  foreach pin $pins {
    set object [get_pins -quiet "$gate/$pin"]
    if {$object eq ""} {
      error "twin_slack: no pin $gate/$pin in the database"
    }
    set hold [expr {min($hold, [get_property $object slack_min])}]
    set setup [expr {min($setup, [get_property $object slack_max])}]
  }
  puts $result [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $gate $cell $net [join $pins ,] $hold $setup]
  incr gates
}
close $listing
close $result
puts "twin_slack: $gates gates written to $out"

# Report the worst hold paths and the named paths in full
set paths [file rootname $out].paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins} -digits 2 > $paths
if {[info exists ::env(FROM_PORTS)]} {
  foreach port $::env(FROM_PORTS) {
    report_checks -path_delay min -from [get_ports $port] -format full_clock_expanded -fields {slew cap input_pins} -digits 2 >> $paths
  }
}
puts "twin_slack: paths written to $paths"
