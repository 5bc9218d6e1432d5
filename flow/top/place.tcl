# ==============================================================================
# place.tcl -- top timing-driven global placement
# ==============================================================================

source flow/kit.tcl
source flow/top/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

read_kit_liberty
read_liberty $::env(LAYOUT_BLOCK_LIB)
read_db $layout_dir/stitched.odb
read_sdc $::env(LAYOUT_SDC)
read_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $top_min_layer-$top_max_layer -clock M4-$top_max_layer

check_constraints
check_supplies

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $top_density
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The corridor registers were fixed above their slices for placement. Repair
# may now size them, and legalization moves them into free sites.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match g_corridor* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
# The scan enable tree was held through the first placement, and its root
# runs from the port to buffers along the whole strip. The tree is freed for
# repeaters and sizing, and its case analysis is lifted for the design repair, which
# otherwise sees no slew on a constant net that sign-off still checks.
# Every net and buffer of the tree is freed, since its last buffers drive
# up to top_scan_fanout scan inputs over long wires and missed the slew
# limit while they were held.
foreach net [$block getNets] {
  if {[regexp {^scan_en(_buffer_\w+_out)?$} [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement
connect_supplies
estimate_parasitics -placement

write_stage $layout_dir placed
write_verilog $layout_dir/placed.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The slice arcs come from its placed slow view, so paths through a slice
# are estimates until the slice is routed.
report_timing_summary $layout_dir/place_timing.rpt
