# Simulator command lines for netlists

# Run a file list from a top: $(call SIM_NETLIST_RUN,files.f,top)
# Netlists run in four states from X with the kit's cell models, and with their delays and timing checks off.
SIM_NETLIST_RUN = $(SIM) sim -nospecify --seed 1 -f $(1) --top $(2)
