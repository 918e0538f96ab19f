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

# Name the spare flops of an ECO after the registers that they hold
# eqcheck pairs registers by the instance names of the synthesized netlist, which are gatesyn's register names
# with a suffix of the flop's kind, and a spare flop keeps its own name in the layout. Each line of
# REGISTER_NAMES gives a spare flop and its RTL register, and the name is looked up in the synthesized netlist.
# The pairing is proved like any other, so a wrong line ends in a failed check.
if {[info exists ::env(REGISTER_NAMES)]} {
    set file [open $::env(SYNTH_NETLIST)]
    set synthesized [read $file]
    close $file
    set file [open $::env(REGISTER_NAMES)]
    foreach line [split [read $file] \n] {
        if {[llength $line] != 2} {
            continue
        }
        lassign $line flop register
        set pattern "\\\\[string map {. \\. \[ \\\[ \] \\\]} $register]\\\$\\S*"
        if {![regexp $pattern $synthesized name]} {
            error "equivalence netlist: the synthesized netlist has no register $register"
        }
        set inst [$block findInst $flop]
        if {$inst eq "NULL"} {
            error "equivalence netlist: no cell $flop"
        }
        $inst rename [string map {[ \\[ ] \\]} [string range $name 1 end]]
        puts "equivalence netlist: $flop holds [string range $name 1 end]"
    }
    close $file
}

write_verilog $::env(NETLIST_OUT)
