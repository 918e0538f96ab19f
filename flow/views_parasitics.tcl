# Parasitics of the routed block

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

# Read the routed block
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# Give the cuts the platform's via resistance
# The technology LEF has none, and the platform's wire settings hold them in kohm for the placement estimate.
set via_settings [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [exec cat $platform_dir/setRC.tcl]]
if {$via_settings eq {}} {
  error "views: no via resistance in $platform_dir/setRC.tcl"
}
foreach {line layer kohm} $via_settings {
  set ohms [expr {$kohm * 1000.0}]
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  puts [format "views: %s cut resistance %.1f ohm" $layer $ohms]
}

# Extract with the first model of the rules
# The kit has one set of RC rules, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
puts "views: wrote [file tail $::env(SPEF)]"
