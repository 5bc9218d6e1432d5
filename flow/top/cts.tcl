# ==============================================================================
# cts.tcl -- top clock trees and setup repair
# ==============================================================================

source flow/kit.tcl
source flow/clock_tree.tcl
source $::env(LAYOUT_HOOKS)
source flow/top/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

# The slices are timed from their routed views from here on. Their abstract
# is the one that the floorplan read, since it blocks every layer up to M6
# over the whole slice either way.
read_kit_liberty
read_liberty $::env(LAYOUT_BLOCK_LIB)
read_db $layout_dir/placed.odb
read_sdc $::env(LAYOUT_SDC)
read_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $top_min_layer-$top_max_layer -clock M4-$top_max_layer

# The platform estimates every clock wire at the resistance of the lowest
# layers, about 2.7 times that of M5, where the trees are routed.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Context return stages
# ------------------------------------------------------------------------------

# The westbound context and read-data stages of all slices east of a region
# aim at the same slice pins, so they stand stacked about 3 um wide and 10 um
# deep, and the rows there ran a track short at global routing. Padding
# spreads each stack along its rows before the tree is built on it.
set return_stages [get_cells -quiet g_corridor*u_west_*]
if {[llength $return_stages] == 0} {
  error "no westbound stage found in the corridor"
}
set_placement_padding -instances $return_stages -left 16 -right 16
detailed_placement
set_placement_padding -instances $return_stages -left 0 -right 0
puts "clock: [llength $return_stages] westbound corridor stages spread"

# ------------------------------------------------------------------------------
# Memory clock pins off the trees
# ------------------------------------------------------------------------------

set detached [clock_detach_macros {fakeram7_2048x39 fakeregfile_128x64}]
puts "clock: [llength $detached] memory clock pins taken off the trees"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Each slice view carries the latency of its own tree (about 270 ps at SS),
# so the builder reaches the slice pins that much ahead of the top's
# registers.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root    BUFx16f_ASAP7_75t_L
set tree_skew    25

layout_clock_tree $tree_buffers $tree_root $tree_skew

# ------------------------------------------------------------------------------
# Memory clock pins on the register tree
# ------------------------------------------------------------------------------

clock_attach_nearest $detached BUFx8_ASAP7_75t_L
clock_buffer_bare {clk reg_clk} BUFx4_ASAP7_75t_L
detailed_placement
connect_supplies

# ------------------------------------------------------------------------------
# Constraints behind the trees
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $layout_dir/cts_timing.rpt
report_clock_skew -digits 1 > $report
clock_report_pins $report [concat \
  [lmap entry $detached {clock_pin_name [lindex $entry 0]}] \
  [lmap slice [macros_of cdpi_slice] {string cat [$slice getName] /clk}]]
report_timing_summary $layout_dir/cts_before_repair.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set hold_margin 10

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
estimate_parasitics -placement

write_stage $layout_dir tree

report_clock_skew -digits 1 >> $report
report_timing_summary $layout_dir/tree_timing.rpt
