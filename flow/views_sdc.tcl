# Constraints of one mode for the integrator

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set build $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set mode $::env(MODE)

# Read the routed block at the slow corner
source $flow_dir/libraries.tcl
read_db $build/final.odb
set top [[ord::get_db_block] getName]

# Read the mode's constraints with the tree built
# The port budgets then count from this layout's mean clock arrival, and the written file names the register
# that stands for it, so the integrator needs no script of ours to read it.
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]

# Write them out
write_sdc -digits 4 $views/${top}_$mode.sdc
puts "views: wrote ${top}_$mode.sdc"
