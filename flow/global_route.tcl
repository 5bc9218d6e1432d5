# ==============================================================================
# global_route.tcl -- global routing with spreading at overflowed edges
# ==============================================================================

# The router may carry on past gcell edges that exceed their adjusted
# capacity while real tracks remain, and writes such edges to the congestion
# report. The cells around each such edge are spread along their rows and
# the design is routed again, and an edge still over after the last round
# stops the stage before detailed routing.

# The report also lists edges filled exactly to their capacity, which leave
# no overflow, so only edges whose usage exceeds the capacity count. An entry
# that does not parse stops the stage.
proc congested_edges {path} {
  set edges {}
  if {![file exists $path]} {
    return $edges
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set entries [regexp -all -line {^violation type: } $text]
  set pattern {capacity:([0-9]+) usage:([0-9]+)[^\n]*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)}
  set parsed 0
  foreach {match capacity usage x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    incr parsed
    if {$usage > $capacity} {
      lappend edges [list $x0 $y0 $x1 $y1]
    }
  }
  if {$parsed != $entries} {
    error "congestion report $path: $entries entries, $parsed read"
  }
  return $edges
}

proc cells_near {edge reach} {
  lassign $edge x0 y0 x1 y1
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$box xMax] > ($x0 - $reach) * $dbu && [$box xMin] < ($x1 + $reach) * $dbu
        && [$box yMax] > ($y0 - $reach) * $dbu && [$box yMin] < ($y1 + $reach) * $dbu} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc layout_global_route {layout_dir spread_rounds} {
  for {set round 0} {$round <= $spread_rounds} {incr round} {
    file delete -force $layout_dir/congestion.rpt
    global_route \
      -congestion_report_file $layout_dir/congestion.rpt \
      -congestion_iterations 300 \
      -verbose
    set edges [congested_edges $layout_dir/congestion.rpt]
    puts "route: [llength $edges] gcell edges over capacity after global routing, round $round"
    if {[llength $edges] == 0 || $round == $spread_rounds} {
      break
    }
    # An edge in a channel beside a macro may have no cell within the first
    # reach, so the reach widens with each round.
    set crowded {}
    foreach edge $edges {
      set crowded [concat $crowded [cells_near $edge [expr {3.0 * ($round + 1)}]]]
    }
    if {[llength $crowded] == 0} {
      continue
    }
    set crowded [get_cells [lsort -unique $crowded]]
    set_placement_padding -instances $crowded -left 4 -right 4
    detailed_placement
    set_placement_padding -instances $crowded -left 0 -right 0
    connect_supplies
  }
  if {[llength $edges] != 0} {
    error "global routing ends with [llength $edges] gcell edges over capacity"
  }
}
