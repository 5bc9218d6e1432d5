# ==============================================================================
# route.tcl -- top global and detailed routing
# ==============================================================================

source flow/kit.tcl
source $::env(LAYOUT_HOOKS)
source flow/top/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

read_kit_liberty
read_liberty $::env(LAYOUT_BLOCK_LIB)
read_db $layout_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $top_min_layer-$top_max_layer -clock M4-$top_max_layer

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# M2 carries the cell pins and the followpin rails. The corridor buses run
# east to west on M4 and M6, and only M7 crosses the slices.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-$top_max_layer 0.00

# The router may carry on past gcell edges that exceed their adjusted
# capacity while real tracks remain, and writes such edges to the congestion
# report. The corridor stages stand packed enough that one or two edges can
# stay over by a track. The cells around each such edge are spread along
# their rows and the design is routed again, and an edge still over after
# the last round stops the stage before detailed routing.
proc congested_edges {path} {
  set edges {}
  if {[file exists $path]} {
    set channel [open $path]
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $channel]] {
      lappend edges [list $x0 $y0 $x1 $y1]
    }
    close $channel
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

set spread_rounds 3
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
  set crowded {}
  foreach edge $edges {
    set crowded [concat $crowded [cells_near $edge 3.0]]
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

estimate_parasitics -global_routing
report_timing_summary $layout_dir/global_route_timing.rpt

# ASAP7 has no antenna rules, so this finds nothing today. It stays for a
# technology file that has them.
repair_antennas -ratio_margin 10

write_stage $layout_dir global_route

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
  -output_drc $layout_dir/route_drc.rpt \
  -verbose 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Global-route estimates read setup 80 ps worse than the extracted wires, so
# the last setup repair waits for these. The repair reroutes what it changes
# and the router's checker then counts what is left.
layout_repair_routed 5 5 $platform_dir/rcx_patterns.rules
set violations [layout_route_violations $layout_dir/route_drc.rpt]
puts "route: $violations violations after detailed routing"
check_antennas

write_stage $layout_dir routed

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/routed.spef
read_spef $layout_dir/routed.spef
report_timing_summary $layout_dir/route_timing.rpt
report_clock_skew -digits 1 > $layout_dir/route_skew.rpt

if {$violations != 0} {
  error "$violations routing violations remain"
}
