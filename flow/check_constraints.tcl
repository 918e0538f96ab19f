# Constraint check of one mode

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(DB)
source $flow_dir/timing.tcl

# Stop on any gap that check_setup finds
# It counts unconstrained endpoints, unclocked registers, ports without a delay, loops and stray generated clocks.
tee -variable setup_messages {check_setup -verbose}
set gaps [regexp -all -inline -line {^Warning: .*$} $setup_messages]
if {$gaps ne {}} {
  error "constraints: $sdc_file leaves gaps: [join $gaps {; }]"
}
puts "constraints: $sdc_file is complete"
