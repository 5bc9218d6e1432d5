# ==============================================================================
# cts.tcl -- slice clock tree and setup repair
# ==============================================================================

source flow/kit.tcl
source flow/clock_tree.tcl
source $::env(LAYOUT_HOOKS)
source flow/slice/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

read_kit_liberty
read_db $layout_dir/placed.odb
read_sdc $::env(LAYOUT_SDC)
read_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $slice_min_layer-$slice_max_layer -clock M4-$slice_max_layer

# The platform estimates every clock wire at the resistance of the lowest
# layers, about 2.7 times that of M5, where the tree is routed.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Input ports
# ------------------------------------------------------------------------------

# Sign-off wants a buffer between every switching input and the logic that it
# meets. The buffer also gives the input paths the few picoseconds of hold
# delay that the fast corner asks for once the slice is routed.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# ------------------------------------------------------------------------------
# Memory clock pins off the tree
# ------------------------------------------------------------------------------

set detached [clock_detach_macros {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64}]
set loop_macros {}
set other_macros {}
foreach entry $detached {
  if {[string match u_verifier.u_loop.* [[[lindex $entry 0] getInst] getName]]} {
    lappend loop_macros $entry
  } else {
    lappend other_macros $entry
  }
}
if {[llength $loop_macros] != 3} {
  error "expected the clock pins of the two transition ways and the rule table, found [llength $loop_macros]"
}
puts "clock: [llength $detached] memory clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root    BUFx16f_ASAP7_75t_L
set tree_skew    20

layout_clock_tree $tree_buffers $tree_root $tree_skew

# ------------------------------------------------------------------------------
# Memory clock pins on the register tree
# ------------------------------------------------------------------------------

# The verifier loop runs from the read data of the ways to the addresses of
# both ways and the rule table in one cycle, so the three macros hang on one
# buffer beside the leaf of the loop's state register, and the skew between
# them is wire alone.
set loop_roots [lsort -unique [lmap entry $loop_macros {[lindex $entry 1] getName}]]
if {[llength $loop_roots] != 1} {
  error "the verifier macros are clocked from several nets: $loop_roots"
}
set loop_leaf [clock_leaf_of [lindex $loop_macros 0 1] u_verifier.u_loop.state*]
if {$loop_leaf eq "NULL"} {
  error "no leaf of the tree clocks the verifier state register"
}
clock_attach_group [lmap entry $loop_macros {lindex $entry 0}] $loop_leaf BUFx12f_ASAP7_75t_L clock_loop

clock_attach_nearest $other_macros BUFx8_ASAP7_75t_L
clock_buffer_bare {clk} BUFx4_ASAP7_75t_L
detailed_placement
connect_supplies

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $layout_dir/cts_timing.rpt
report_clock_skew -digits 1 > $report
clock_report_pins $report [lmap entry $detached {clock_pin_name [lindex $entry 0]}]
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
