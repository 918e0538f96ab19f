# Synthesis of the miss buffer

set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first and the macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Bar the cells that layout can't use
# Flops without a scan twin are barred, so that every flop maps to DFFHQN and the layout can swap it for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# Bar the revision's own cells
if {[info exists ::env(SYNTH_BARRED_CELLS)]} {
    set_dont_use $::env(SYNTH_BARRED_CELLS)
}

# Keep registers as written
# Constant and equal registers stay, so that the register check of sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Leave layout some margin
# Layout times with a late derate of 5%; synthesis aims at 10% so that placement and wires don't eat the slack.
set_timing_derate -late 1.10 -cell_delay

# Build
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v

# Report
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
