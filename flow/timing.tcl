# Constraints and wire values

# Read the constraints strictly
# A constraint that names nothing, or any other warning while the SDC is read, stops the stage.
set sdc_file $::env(SDC)
tee -variable sdc_messages [list read_sdc $sdc_file]
set sdc_warnings [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $sdc_messages]
if {$sdc_warnings ne {}} {
  error "constraints: [llength $sdc_warnings] warnings while reading $sdc_file, the first: [lindex $sdc_warnings 0]"
}

# Set the wire values and the cells that repair may not use
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
