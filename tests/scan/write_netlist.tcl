# Netlist from a placed design

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Leave out the physical cells
# Taps, fill and decaps have no function, and the cell models lack most of them.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
