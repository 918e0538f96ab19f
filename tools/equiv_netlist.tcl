# Netlist for the equivalence check

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
foreach lib $::env(NETLIST_LIBS) {
    read_liberty $lib
}

# Read a placed DEF or a netlist
set source $::env(NETLIST_IN)
if {[file extension $source] eq ".def"} {
    read_def $source
} else {
    read_verilog $source
    link_design $::env(NETLIST_TOP)
}

# Take the scan outputs off, as the reference lacks them
set block [ord::get_db_block]
foreach pattern $::env(REMOVED_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match "$pattern\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
        }
    }
}

write_verilog $::env(NETLIST_OUT)
