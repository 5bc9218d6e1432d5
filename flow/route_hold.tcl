# ==============================================================================
# route_hold.tcl -- hold repair at the fast corner on routed wires
# ==============================================================================

source flow/kit.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

# The fast corner alone, as in the repair behind the tree
read_kit_liberty FF
if {[info exists ::env(LAYOUT_BLOCK_FAST_LIB)]} {
  read_liberty $::env(LAYOUT_BLOCK_FAST_LIB)
}
read_db $layout_dir/routed.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_kit_parasitics
set_kit_dont_use
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/routed.spef
read_spef $layout_dir/routed.spef

report_worst_slack -min -digits 1 > $layout_dir/route_hold.rpt
report_tns -min -digits 1 >> $layout_dir/route_hold.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The setup repair on extracted wires runs at the slow corner and can take
# back hold delay that only this corner needs. Setup at this corner keeps
# over 200 ps, so the repair here only pads hold.
layout_repair_routed_hold 5 $platform_dir/rcx_patterns.rules
set violations [layout_route_violations $layout_dir/route_hold_drc.rpt]
puts "route: $violations violations after hold repair"

write_stage $layout_dir held

report_worst_slack -min -digits 1 >> $layout_dir/route_hold.rpt
report_tns -min -digits 1 >> $layout_dir/route_hold.rpt
report_worst_slack -max -digits 1 >> $layout_dir/route_hold.rpt

if {$violations != 0} {
  error "$violations routing violations remain after hold repair"
}
