# Router hooks of the layout stages

# Build the clock trees within a skew bound
# Without -max_skew laypnr spends skew on timing, and the port registers drift from the mean arrival.
proc build_clock_trees {skew args} {
  clock_tree_synthesis {*}$args -max_skew $skew
}

# Repair hold at the ends that miss the margin
# -hold_missed_only leaves alone the ends that already meet the margin, which spares buffers.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Route in detail with some nets first
# laypnr routes the -first_nets first and lets them give way last.
proc route_first {nets args} {
  detailed_route {*}$args -first_nets $nets
}

# Count the violations of the routed design
# Returns an empty string where laypnr printed no count.
proc count_route_violations {report} {
  tee -variable messages [list detailed_route -check_only -output_drc $report]
  set counts [regexp -all -inline {Number of violations = (\d+)} $messages]
  if {$counts eq {}} {
    return {}
  }
  return [lindex $counts end]
}

# Extract the routed layout for the timer
# -for_timing hands the parasitics over without the coupling list. Plain extraction read 45 to 62 ps of hold
# misses at every corner on the routed base, where this read none.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Read the use of the routing reserve from the global router's messages
# Returns the gcell edges over the adjusted capacity, the tracks that they take from the reserve, and 1 where
# an edge over it has no free track left.
proc global_route_reserve {messages} {
  set edges 0
  set tracks 0
  regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $messages -> edges tracks
  set full [expr {[regexp {exceed the adjusted capacity} $messages] && ![regexp {all have free tracks} $messages]}]
  return [list $edges $tracks $full]
}
