# ==============================================================================
# route.tcl -- slice global and detailed routing
# ==============================================================================

source flow/kit.tcl
source flow/global_route.tcl
source $::env(LAYOUT_HOOKS)
source flow/slice/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

read_kit_liberty
read_db $layout_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $slice_min_layer-$slice_max_layer -clock M4-$slice_max_layer

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# M2 carries the cell pins and the followpin rails, and the crossbar and
# verifier channels draw their buses through M3 and M4, so the lower layers
# keep more room for the detailed router.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20

# Over a bank column, M6 is the only horizontal layer, and its power straps
# leave six tracks in some gcells. With scan entering and leaving at the
# corners, one such edge over the west bank column ended one track over in
# every round of spreading, while M6 as a whole was 21% used, so M6 keeps
# less in reserve.
set_global_routing_layer_adjustment M6 0.10

# The memory straps of the grid take M5 tracks over the history macros,
# and the channel east of them can end one track over; its cells are
# spread (flow/global_route.tcl).
layout_global_route $layout_dir 3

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
