# ==============================================================================
# hold.tcl -- hold repair at the fast corner behind the tree
# ==============================================================================

source flow/kit.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

# Only the fast corner is loaded. With the slow one beside it the timer mixes
# the corners' clock latencies and repairs misses that sign-off, one corner at
# a time, never sees.
read_kit_liberty FF
if {[info exists ::env(LAYOUT_BLOCK_FAST_LIB)]} {
  read_liberty $::env(LAYOUT_BLOCK_FAST_LIB)
}
read_db $layout_dir/tree.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_kit_parasitics
set_kit_dont_use
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -min -digits 1 > $layout_dir/hold_timing.rpt
report_tns -min -digits 1 >> $layout_dir/hold_timing.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing -hold -hold_margin $::env(LAYOUT_HOLD_MARGIN)
detailed_placement
connect_supplies
estimate_parasitics -placement

write_stage $layout_dir cts

report_worst_slack -min -digits 1 >> $layout_dir/hold_timing.rpt
report_tns -min -digits 1 >> $layout_dir/hold_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $layout_dir/hold_timing.rpt
