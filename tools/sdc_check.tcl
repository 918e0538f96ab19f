# Constraint check on the synthesized netlist

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Read one mode
read_sdc $::env(CHECK_SDC)

# Report what is left open
check_setup -verbose
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
