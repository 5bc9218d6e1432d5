# ==============================================================================
# write_constraints.tcl -- resolved constraints of one level and mode
# ==============================================================================

source flow/kit.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

read_kit_liberty SS
if {[info exists ::env(LAYOUT_BLOCK_VIEWS)]} {
  read_liberty $::env(LAYOUT_BLOCK_VIEWS)/cdpi_slice_SS.lib
}
read_db $layout_dir/final.odb

# The port budgets count from the register nearest the mean clock arrival on
# the routed wires. Written out, they name that register's clock pin, so the
# file no longer needs the procedure that picked it.
set ::clock_tree_built 1
read_spef $layout_dir/final_SS.spef
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(LAYOUT_SDC_OUT)
