# Technology and libraries at three corners

# Read the physical views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Read every threshold voltage at each corner
# Setup is repaired at SS, hold at SS and FF, and the clock slew limit is read at TT. The SRAMs have one
# typical view, which serves at every corner under the doubled derate of the constraints.
set corner_names {SS FF TT}
define_corners {*}$corner_names
set library_dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach corner $corner_names {
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $library_dates {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.$suffix
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# Silence the fast RVT library's extra XOR arcs
# That library gives XOR2 and XNOR2 a non-unate arc that the slow one lacks, and the timer passes it by. The
# warning comes when the timing graph is first built, which can be inside the strict read of the constraints.
suppress_message STA 1122

# Run a command with scan_en free
# The functional constraints hold scan_en at 0, which leaves its buffer tree without slews in the timer,
# while sign-off holds that tree to the slew and load limits too. The case analysis is lifted for the
# command and then set again as the constraints set it.
proc with_scan_enable_free {command} {
  unset_case_analysis [get_ports scan_en]
  set failed [catch {uplevel 1 $command} result]
  set_case_analysis 0 [get_ports scan_en]
  if {$failed} {
    error $result
  }
  return $result
}

# Report setup, hold and the electrical limits at each corner
# Writes one line a corner to reports/STAGE_timing.txt and to the log, in ps, lists the pins over a slew or
# load limit in reports/STAGE_electrical.txt, writes the slowest clock edge at TT to STAGE_clock_slew.txt,
# and returns what misses.
set clock_slew_limit 60.0
proc report_corners {stage} {
  set misses {}
  set reports $::env(FLOW_DIR)/reports
  file mkdir $reports
  set file [open $reports/${stage}_timing.txt w]
  puts $file "corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps"
  foreach corner $::corner_names {
    set scene [sta::find_scene $corner]
    set line [format "%s %.1f %.1f %.1f %.1f" $corner \
      [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {min(0.0, [sta::worst_slack_scene $scene min]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    puts $file $line
    puts "$stage: $line"
    lassign $line corner setup_wns setup_tns hold_wns
    if {$setup_wns < 0} {
      lappend misses "setup at $corner ($setup_wns ps)"
    }
    if {$hold_wns < 0} {
      lappend misses "hold at $corner ($hold_wns ps)"
    }
  }
  close $file
  with_scan_enable_free [list report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.txt]
  set file [open $reports/${stage}_electrical.txt]
  set over [regexp -all {VIOLATED} [read $file]]
  close $file
  puts "$stage: $over pins over a slew or load limit"
  if {$over} {
    lappend misses "$over pins over a slew or load limit"
  }

  # Find the slowest clock edge at a register or SRAM at TT, against sign-off's limit for ASAP7
  set worst_slew 0.0
  set worst_pin ""
  set typical [sta::find_scene TT]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [sta::Vertex_slew_scenes_string $vertex $edge [list $typical] max 0 2]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  set file [open $reports/${stage}_clock_slew.txt w]
  puts $file "clock_slew_tt_ps $worst_slew $worst_pin"
  close $file
  puts "$stage: clock pin slew at TT at most $worst_slew ps, at $worst_pin"
  if {$worst_slew > $::clock_slew_limit} {
    lappend misses "clock pin slew at TT of $worst_slew ps at $worst_pin"
  }
  return $misses
}
