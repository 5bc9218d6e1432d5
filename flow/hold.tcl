# ==============================================================================
# hold.tcl -- hold repair behind the tree at both corners
# ==============================================================================

source flow/kit.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

# Both corners are loaded. A repair at FF alone put hold buffers on the
# shared input net of rec_ready, ahead of the record merge's counter, which
# then missed setup at SS by 116 ps once routed. With SS beside it the repair
# keeps setup_margin of setup slack on the estimates.
read_kit_liberty_corners {SS FF}
read_db $layout_dir/tree.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_kit_parasitics
set_kit_dont_use
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $layout_dir/hold_timing.rpt
report_worst_slack -min -digits 1 >> $layout_dir/hold_timing.rpt
report_tns -min -digits 1 >> $layout_dir/hold_timing.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set setup_margin 20
repair_timing -hold -hold_margin $::env(LAYOUT_HOLD_MARGIN) -setup_margin $setup_margin
detailed_placement
connect_supplies
estimate_parasitics -placement

write_stage $layout_dir cts

report_worst_slack -max -digits 1 >> $layout_dir/hold_timing.rpt
report_worst_slack -min -digits 1 >> $layout_dir/hold_timing.rpt
report_tns -min -digits 1 >> $layout_dir/hold_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $layout_dir/hold_timing.rpt
