# Spare cell queries

# Find the spare clusters
# A spare cell is named spare_CLUSTER_KIND. Returns a dict of each cluster to the centre of its cells, in
# database units.
proc spare_clusters {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_[^_]+$} [$inst getName] -> cluster]} {
      continue
    }
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      set cell [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $cluster $cell
  }
  set centres {}
  dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    dict set centres $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  return $centres
}

# Measure how far the standard-cell area reaches from the clusters
# Every row is sampled at the step and at both of its ends. The rows stop at the SRAM halos, so the samples
# cover the standard-cell area alone. Returns the largest distance to the nearest cluster centre in um, and
# the sample where it lies.
proc spare_reach {block centres step} {
  set dbu [$block getDbUnitsPerMicron]
  set stride [expr {max(1, round($step * $dbu))}]
  set points [dict values $centres]
  set worst -1
  set worst_point {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yCenter]
    set samples {}
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $stride} {
      lappend samples $x
    }
    lappend samples [$box xMax]
    foreach x $samples {
      set nearest -1
      foreach point $points {
        lassign $point px py
        set distance [expr {double($px - $x) * ($px - $x) + double($py - $y) * ($py - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  if {$worst < 0} {
    error "spares: no rows to sample"
  }
  lassign $worst_point x y
  return [list [expr {sqrt($worst) / $dbu}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
