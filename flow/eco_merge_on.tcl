# Merge-on bit from spare cells

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(ROUTE_THREADS)
source $flow_dir/corners.tcl
source $flow_dir/spare_cells.tcl
set build $::env(FLOW_DIR)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Find a register by its RTL name
# The netlist keeps register names with a suffix of synthesis and escaped brackets.
proc register_named {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

# Follow a net back through buffers, inverters and delay cells
# Returns the cell or port that drives the logic value, and 1 where an odd number of inverters lies between.
proc logic_source {net} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [lindex [$net getBTerms] 0] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF|HB)} $master]} {
      return [list $inst $inverted]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Find the gate that makes a register's next state
# Returns the gate and the input that holds the register's own value.
# Hold repair can leave buffers and delay cells in front of the register.
proc next_state_gate {register pattern} {
  lassign [logic_source [[$register findITerm D] getNet]] gate inverted
  if {$inverted || ![string match $pattern [[$gate getMaster] getName]]} {
    error "eco: [$register getName] is fed by a [[$gate getMaster] getName], not $pattern"
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [lindex [logic_source [$iterm getNet]] 0] eq $register} {
      return [list $gate [[$iterm getMTerm] getName]]
    }
  }
  error "eco: no input of [$gate getName] holds the value of [$register getName]"
}

# Name the other input of a pin pair
proc partner {pin} {
  return [string range $pin 0 end-1][expr {3 - [string index $pin end]}]
}

proc net_at {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Read the enables from the CONFIG registers
# A NODE_ID bit loads request_config under the write enable and clears with rst, exactly as MERGE_ON must.
set node_id [register_named {u_cfg.node_id[0]}]
lassign [next_state_gate $node_id AO22*] config_gate held_pin
set config_hold [net_at $config_gate [partner $held_pin]]
set data_pin [expr {[string index $held_pin 0] eq "A" ? "B1" : "A1"}]
if {![string match *request_config* [[lindex [logic_source [net_at $config_gate $data_pin]] 0] getName]]} {
  set data_pin [partner $data_pin]
}
set config_write [net_at $config_gate [partner $data_pin]]

# Read the AXI write capture
# The capture of axi_wdata[6] takes the port under the write handshake and holds otherwise.
set capture_bit [register_named {u_cfg.request_config[6]}]
lassign [next_state_gate $capture_bit AO22*] capture_gate held_pin
set capture_hold [net_at $capture_gate [partner $held_pin]]
set data_pin [expr {[string index $held_pin 0] eq "A" ? "B1" : "A1"}]
if {[[lindex [logic_source [net_at $capture_gate $data_pin]] 0] getName] ne "axi_wdata\[6\]"} {
  set data_pin [partner $data_pin]
}
set capture_accept [net_at $capture_gate [partner $data_pin]]

# Find the read value of bit 7
# Synthesis builds the load of the read data in one of two ways, and in both an AND pair reads the inverted terms
# of the read mux, so a term ANDed onto one of its inputs ORs into the read data:
# - an AO21 holds the register, and its B input is an AOI21 whose A pair is the AND pair;
# - an OAI21 holds the register, and its B input is an AO21 whose A pair is the AND pair and whose B input
#   holds the value while no read is served.
set read_bit [register_named {u_cfg.response_data[7]}]
lassign [logic_source [[$read_bit findITerm D] getNet]] read_gate inverted
set read_kind [[$read_gate getMaster] getName]
if {!$inverted && [string match AO21* $read_kind]} {
  lassign [next_state_gate $read_bit AO21*] read_gate held_pin
  set value_kind AOI21*
} elseif {!$inverted && [string match OAI21* $read_kind]} {
  lassign [next_state_gate $read_bit OAI21*] read_gate held_pin
  set value_kind AO21*
} else {
  error "eco: [$read_bit getName] is fed by a $read_kind, not an AO21 or OAI21"
}
lassign [logic_source [net_at $read_gate B]] value_gate inverted
if {$inverted || ![string match $value_kind [[$value_gate getMaster] getName]]} {
  error "eco: the read value of bit 7 comes from a [[$value_gate getMaster] getName], not $value_kind"
}
set read_term [net_at $value_gate A1]

# Find the select of CONFIG in the read mux
# NODE_ID bit 0 enters the mux inverted, ORed with the inverted select of a CONFIG read.
set config_select {}
foreach iterm [[net_at $node_id QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match OA* [[$inst getMaster] getName]]} {
    lappend config_select [net_at $inst [partner [[$iterm getMTerm] getName]]]
  }
}
if {[llength $config_select] != 1} {
  error "eco: NODE_ID bit 0 reaches [llength $config_select] read mux gates"
}

# Find the terms that hold a register's value
# Synthesis may fold the hold mux of a register into the logic of its next state, so the register's own value
# can enter more than one AND pair of that logic, or an OR pair, which holds it with the complement of a term.
# Returns the partners of its AND pairs, and nothing if it enters an OR pair or no pair at all.
proc hold_terms {register depth} {
  set terms {}
  set nets [list [[$register findITerm D] getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set gate [$driver getInst]
      set kind [[$gate getMaster] getName]
      if {$gate eq $register || ![regexp {^(AO|OA)} $kind]} {
        continue
      }
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[lindex [logic_source [$iterm getNet]] 0] ne $register} {
          lappend next [$iterm getNet]
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set paired [expr {[string length $pin] == 2 && [string is digit [string index $pin 1]]}]
        if {![string match AO* $kind] || !$paired || [[$gate getMaster] findMTerm [partner $pin]] eq "NULL"} {
          return {}
        }
        lappend terms [net_at $gate [partner $pin]]
      }
    }
    set nets $next
  }
  return [lsort -unique $terms]
}

# Find the hit flag of stage A2 and its hold term
# The flag loads in the same cycles as the A2 address and context, so where its own logic hides the term, one of
# those registers gives it. Equivalence of the merge-on netlist with its RTL proves the choice.
set hit_flag [register_named {u_intake.a2_hit}]
set hit_hold {}
set hold_source {}
foreach name [concat {u_intake.a2_hit} [lmap bit {0 1 2 3 4 5 6 7} {string cat "u_intake.a2_ctx\[" $bit "\]"}]] {
  if {[catch {register_named $name} register]} {
    continue
  }
  set terms [hold_terms $register 3]
  if {[llength $terms] == 1} {
    set hit_hold [lindex $terms 0]
    set hold_source [$register getName]
    break
  }
}
if {$hit_hold eq {}} {
  error "eco: no register of stage A2 shows its hold term in one AND pair"
}
set hit_next [net_at $hit_flag D]

puts "eco: CONFIG write [$config_write getName], hold [$config_hold getName]"
puts "eco: AXI capture [$capture_accept getName], hold [$capture_hold getName]"
puts "eco: read term [$read_term getName], CONFIG select [$config_select getName]"
puts "eco: A2 hit [$hit_next getName], hold [$hit_hold getName] from $hold_source"

# Choose the clusters
# Each role takes the nearest cluster of its group that still has the kinds it needs.
set clusters [spare_clusters $block]
set used {}
proc nearest_cluster {pattern inst kinds} {
  set box [$inst getBBox]
  set best {}
  dict for {cluster centre} $::clusters {
    if {![string match $pattern $cluster]} {
      continue
    }
    set free 1
    foreach kind $kinds {
      if {[dict exists $::used $cluster $kind]} {
        set free 0
      }
    }
    lassign $centre x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$free && ($best eq {} || $distance < $best_distance)} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco: no $pattern cluster with $kinds free"
  }
  return $best
}

# Take a spare cell
# Gates are dont_touch, which stops any change of their pins, so it is lifted here and set again once they are
# connected.
proc spare {cluster kind} {
  set inst [$::block findInst spare_${cluster}_$kind]
  if {$inst eq "NULL"} {
    error "eco: no spare cell spare_${cluster}_$kind"
  }
  dict set ::used $cluster $kind $inst
  $inst setDoNotTouch 0
  [$::block findNet spare_${cluster}_low] setDoNotTouch 0
  return $inst
}

set capture_cluster [nearest_cluster strip* $capture_bit {flop ao22 inv0 hb1 hb3}]
set merge_cluster [nearest_cluster grid* $node_id {flop ao22 inv0 hb1}]
set capture [spare $capture_cluster flop]
set merge_on [spare $merge_cluster flop]
foreach {role clock} [list $capture cfg_clk $merge_on clk] {
  set registers [lmap cell [all_registers -clock [get_clocks $clock] -cells] {get_full_name $cell}]
  if {[lsearch -exact $registers [$role getName]] < 0} {
    error "eco: [$role getName] is not clocked by $clock"
  }
}
set read_cluster [nearest_cluster * $value_gate {oai22 inv1}]
set intake_cluster [nearest_cluster intake* $hit_flag {oai22 inv0}]

# Connect a pin
# Every net that gains or loses a pin is routed again.
set touched {}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

global_route -start_incremental

# Capture axi_wdata[7] on cfg_clk
# The input had no load, so it has neither a port buffer nor hold repair. Its first hold cell serves as the port
# buffer, and the capture flop keeps the value true, so its QN is inverted again.
set port_padding {hb3 hb1}
set data [[$block findBTerm {axi_wdata[7]}] getNet]
foreach kind $port_padding {
  set delay [spare $capture_cluster $kind]
  attach $delay A $data
  set data [new_net eco_axi_wdata7_$kind]
  attach $delay Y $data
}
set capture_next [spare $capture_cluster ao22]
set capture_value [spare $capture_cluster inv0]
attach $capture QN [new_net eco_request_merge_on_n]
attach $capture_value A [net_at $capture QN]
attach $capture_value Y [new_net eco_request_merge_on]
attach $capture_next A1 $capture_hold
attach $capture_next A2 [net_at $capture_value Y]
attach $capture_next B1 $capture_accept
attach $capture_next B2 $data
attach $capture_next Y [new_net eco_request_merge_on_next]
attach $capture D [net_at $capture_next Y]

# Load MERGE_ON on clk with the CONFIG write
# The path from the capture flop is a same-edge path between related clocks, shorter than the hold that the
# trees' offset and skew ask for at FF, so it passes the merge cluster's hold cells.
set crossing_padding {hb1}
set request [net_at $capture_value Y]
foreach kind $crossing_padding {
  set delay [spare $merge_cluster $kind]
  attach $delay A $request
  set request [new_net eco_request_merge_on_$kind]
  attach $delay Y $request
}
set merge_next [spare $merge_cluster ao22]
set merge_value [spare $merge_cluster inv0]
attach $merge_on QN [new_net eco_merge_on_n]
attach $merge_value A [net_at $merge_on QN]
attach $merge_value Y [new_net eco_merge_on]
attach $merge_next A1 $config_hold
attach $merge_next A2 [net_at $merge_value Y]
attach $merge_next B1 $config_write
attach $merge_next B2 $request
attach $merge_next Y [new_net eco_merge_on_next]
attach $merge_on D [net_at $merge_next Y]

# Read MERGE_ON back as CONFIG bit 7
# The gated term is read_term AND (NOT merge_on OR NOT CONFIG read), so a CONFIG read returns the bit.
set read_gate_n [spare $read_cluster oai22]
set read_gated [spare $read_cluster inv1]
attach $read_gate_n A1 $read_term
attach $read_gate_n B1 [net_at $merge_on QN]
attach $read_gate_n B2 $config_select
attach $read_gate_n Y [new_net eco_read_term_n]
attach $read_gated A [net_at $read_gate_n Y]
attach $read_gated Y [new_net eco_read_term]
attach $value_gate A1 [net_at $read_gated Y]

# Chain buffers from MERGE_ON to the intake
# The bank SRAMs leave no rows between the west strip and the centre channel, so the chain hops between grid
# clusters, at most max_hop apart on a straight line clear of every SRAM, along the shortest such way.
set max_hop 40.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc line_clear {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, int(hypot($x1 - $x0, $y1 - $y0) / $::dbu))}]
  for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    foreach box $::macros {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        return 0
      }
    }
  }
  return 1
}
set nodes [list $merge_cluster $intake_cluster]
dict for {cluster centre} $clusters {
  if {[string match grid* $cluster] && $cluster ne $merge_cluster && ![dict exists $used $cluster buf]} {
    lappend nodes $cluster
  }
}
set distance [dict create $merge_cluster 0.0]
set previous {}
set open $nodes
while {$open ne {}} {
  set here {}
  foreach node $open {
    if {[dict exists $distance $node] && ($here eq {} || [dict get $distance $node] < [dict get $distance $here])} {
      set here $node
    }
  }
  if {$here eq {} || $here eq $intake_cluster} {
    break
  }
  set open [lsearch -all -inline -not -exact $open $here]
  foreach node $open {
    set from [dict get $clusters $here]
    set to [dict get $clusters $node]
    set hop [expr {hypot([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1]) / $dbu}]
    if {$hop > $max_hop || ![line_clear $from $to]} {
      continue
    }
    set reach [expr {[dict get $distance $here] + $hop}]
    if {![dict exists $distance $node] || $reach < [dict get $distance $node]} {
      dict set distance $node $reach
      dict set previous $node $here
    }
  }
}
if {![dict exists $distance $intake_cluster]} {
  error "eco: no chain of grid clusters from $merge_cluster to $intake_cluster"
}
set chain {}
for {set node [dict get $previous $intake_cluster]} {$node ne $merge_cluster} {set node [dict get $previous $node]} {
  set chain [linsert $chain 0 $node]
}
puts [format "eco: MERGE_ON runs through %s, %.1f um from cluster to cluster" [join $chain {, }] \
  [dict get $distance $intake_cluster]]
set merge_signal [net_at $merge_value Y]
foreach cluster $chain {
  set buffer [spare $cluster buf]
  attach $buffer A $merge_signal
  set merge_signal [new_net eco_merge_on_$cluster]
  attach $buffer Y $merge_signal
}

# Gate the A2 hit flag
# The flag's next state is (advance ? hit : a2_hit), so ANDing it with (merge_on OR NOT advance) clears a new hit
# while merging is off and leaves a held flag as it is.
set hit_gate_n [spare $intake_cluster oai22]
set hit_gated [spare $intake_cluster inv0]
attach $hit_flag D [new_net eco_a2_hit_next]
attach $hit_gate_n A1 $merge_signal
attach $hit_gate_n A2 $hit_hold
attach $hit_gate_n B1 $hit_next
attach $hit_gate_n Y [new_net eco_a2_hit_next_n]
attach $hit_gated A [net_at $hit_gate_n Y]
attach $hit_gated Y [net_at $hit_flag D]

# Set dont_touch again on the used gates and their tie nets
dict for {cluster kinds} $used {
  dict for {kind inst} $kinds {
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  [$block findNet spare_${cluster}_low] setDoNotTouch 1
}

# Route the touched nets again
# Their old wires still reach the pins that left them, so the wires are destroyed and routed anew.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -output_drc $reports/eco_route_drc.rpt -verbose 1
global_connect

# Count the violations afresh
set violations [count_route_violations $reports/eco_route_drc_check.rpt]
if {$violations eq {}} {
  write_db $build/9_detail_route_failed.odb
  error "eco: the check gave no violation count"
}
puts "eco: $violations router violations"
if {$violations > 0} {
  write_db $build/9_detail_route_failed.odb
  error "eco: $violations violations left, listed in reports/eco_route_drc_check.rpt"
}

# Save before extraction, which drops the router's patches
write_db $build/9_detail_route.odb

# List the RTL registers that the spare flops hold
# The equivalence check pairs registers by name, which the spare flops do not carry.
set file [open $build/eco_registers.txt w]
puts $file "[$capture getName] u_cfg.request_merge_on"
puts $file "[$merge_on getName] u_cfg.merge_on"
close $file

# Report the spares and nets
set file [open $reports/eco_merge_on.txt w]
puts $file "cluster kind cell"
dict for {cluster kinds} $used {
  dict for {kind inst} $kinds {
    puts $file "$cluster $kind [$inst getName]"
  }
}
puts $file ""
puts $file "net pins wire_um"
dict for {name net} $touched {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  puts $file [format "%s %d %.1f" $name [llength [$net getITerms]] $length]
}
close $file
puts "eco: [dict size $touched] nets touched, spares and wire lengths in reports/eco_merge_on.txt"

# Time the new paths
# The two short paths are reported in full, and every path into the four changed registers counts.
extract_for_timing $platform_dir/rcx_patterns.rules
proc sta_pin {inst pin} {
  return [get_pins [string map {\\ {}} [$inst getName]]/$pin]
}
set paths [list \
  "axi_wdata\[7\] to capture" [list -from [get_ports {axi_wdata[7]}] -to [sta_pin $capture D]] \
  "capture to MERGE_ON" [list -from [sta_pin $capture CLK] -to [sta_pin $merge_on D]]]
foreach {label register} [list capture $capture MERGE_ON $merge_on a2_hit $hit_flag response_data7 $read_bit] {
  lappend paths "into $label" [list -to [sta_pin $register D]]
}
set path_report $reports/eco_paths.txt
file delete $path_report
foreach {corner check} {SS max FF min} {
  foreach {label selection} [lrange $paths 0 3] {
    report_checks {*}$selection -path_delay $check -scenes $corner -fields {slew cap} -digits 1 >> $path_report
  }
}
set file [open $path_report a]
set misses {}
puts $file "path corner check slack_ps"
foreach {label selection} $paths {
  foreach {corner check} {SS max FF min} {
    set ends [find_timing_paths {*}$selection -path_delay $check -scenes $corner]
    if {$ends eq {}} {
      lappend misses "$label has no $check path at $corner"
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    puts $file [format "%s\t%s\t%s\t%.1f" $label $corner $check $slack]
    puts [format "eco: %s, %s at %s, slack %.1f ps" $label $check $corner $slack]
    if {$slack < 0} {
      lappend misses [format "%s misses %s at %s by %.1f ps" $label $check $corner [expr {-$slack}]]
    }
  }
}
close $file
report_corners eco_merge_on
if {$misses ne {}} {
  file rename -force $build/9_detail_route.odb $build/9_detail_route_failed.odb
  error "eco: [join $misses {; }]"
}
