# ==============================================================================
# place.tcl -- slice timing-driven global placement
# ==============================================================================

source flow/kit.tcl
source flow/slice/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

read_kit_liberty
read_db $layout_dir/stitched.odb
read_sdc $::env(LAYOUT_SDC)
read_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $slice_min_layer-$slice_max_layer -clock M4-$slice_max_layer

check_constraints
check_supplies

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $slice_density
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup
detailed_placement
connect_supplies
estimate_parasitics -placement

write_stage $layout_dir placed
write_verilog $layout_dir/placed.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The constraints carry the 5% derate and the clock uncertainty, so the
# report is at the slow corner as sign-off times it before the tree.
report_timing_summary $layout_dir/place_timing.rpt
