# Clock crossing margins at one corner

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(CORNER)
set build $::env(FLOW_DIR)
set report $::env(REPORT)
puts "crossing: corner $corner, constraints $::env(SDC)"

# Read the physical views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Read this corner alone
# With several corners loaded, the fast corner can be timed with the slow delays. These are the dated libraries
# that the layout stages and the timing models read.
set library_dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $library_dates {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.$suffix
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $build/final.odb

# Read the constraints with the tree built
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]

# Read the sign-off extraction
read_spef $::env(SPEF)

# Find both clocks and their registers
# A constraint file that lacks one of the clocks, or leaves it without registers, has no crossing to measure.
set clock_names {clk cfg_clk}
foreach name $clock_names {
  if {[get_clocks -quiet $name] eq {}} {
    error "crossing: FAULT no clock $name in the constraints"
  }
  set clock_pins($name) [all_registers -clock [get_clocks $name] -clock_pins]
  set data_pins($name) [all_registers -clock [get_clocks $name] -data_pins]
  if {$clock_pins($name) eq {} || $data_pins($name) eq {}} {
    error "crossing: FAULT no register on $name"
  }
  puts "crossing: $name clocks [llength $clock_pins($name)] register pins"
}

# Move one clock at its source
# The shift is given in ps on one clock, so that a margin found below can be checked by the slack it leaves.
if {[info exists ::env(SHIFT_CLOCK)] && $::env(SHIFT_CLOCK) ne ""} {
  set shift_ps $::env(SHIFT_PS)
  set_clock_latency -source $shift_ps [get_clocks $::env(SHIFT_CLOCK)]
  puts "crossing: $::env(SHIFT_CLOCK) source latency $shift_ps ps"
}

# Time the worst paths between the two clocks
# Only paths from register to register count, so that the reset and scan ports, whose budgets name either clock,
# stay out. A missing path or a slack that is no finite number stops the run.
set paths_file $::env(PATHS)
file delete -force $paths_file
set results {}
set path_lines {}
foreach {launch capture} {clk cfg_clk cfg_clk clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $clock_pins($launch) -to $data_pins($capture) \
      -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {$paths eq {}} {
      error "crossing: FAULT no $check path from $launch to $capture"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "crossing: FAULT $check slack from $launch to $capture reads '$slack'"
    }
    set start [get_full_name [[get_property $path startpoint] instance]]
    set end [get_full_name [get_property $path endpoint]]
    dict set results $launch $check $slack
    lappend path_lines [list $launch $capture $check $start $end]
    puts [format "crossing: %s %s -> %s %s %+.1f ps from %s to %s" $corner $launch $capture $check $slack $start $end]
    set file [open $paths_file a]
    puts $file "$launch -> $capture, $check"
    close $file
    tee -quiet -append -file $paths_file [list report_checks -from $clock_pins($launch) -to $data_pins($capture) \
      -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 2]
  }
}

# Derive how far clk may trail and lead cfg_clk
# A late clk edge takes its slack from the setup of clk to cfg_clk and the hold of cfg_clk to clk, an early one
# from the other two.
set trail [dict get $results clk setup]
set trail_bound "clk -> cfg_clk setup"
if {[dict get $results cfg_clk hold] < $trail} {
  set trail [dict get $results cfg_clk hold]
  set trail_bound "cfg_clk -> clk hold"
}
set lead [dict get $results clk hold]
set lead_bound "clk -> cfg_clk hold"
if {[dict get $results cfg_clk setup] < $lead} {
  set lead [dict get $results cfg_clk setup]
  set lead_bound "cfg_clk -> clk setup"
}
puts [format "crossing: %s clk may trail cfg_clk by %.1f ps, bound by %s" $corner $trail $trail_bound]
puts [format "crossing: %s clk may lead cfg_clk by %.1f ps, bound by %s" $corner $lead $lead_bound]

# Write the corner's figures and the ends of its paths
set file [open $report w]
puts $file [format "%s %.1f %.1f %.1f %.1f %.1f %.1f" $corner \
  [dict get $results clk setup] [dict get $results clk hold] \
  [dict get $results cfg_clk setup] [dict get $results cfg_clk hold] $trail $lead]
foreach line $path_lines {
  puts $file [join $line " "]
}
close $file
puts "crossing: wrote [file tail $report]"
