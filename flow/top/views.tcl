# ==============================================================================
# views.tcl -- top abstract and timing view of one corner
# ==============================================================================

source flow/kit.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)
set views_dir  $::env(LAYOUT_FINAL_VIEWS)
set corner     $::env(LAYOUT_CORNER)

# Each corner is written in a session of its own, with the slice view of the
# same corner. With several corners loaded, the fast view takes the slow
# clock-to-output.
read_kit_liberty $corner
read_liberty $::env(LAYOUT_BLOCK_VIEWS)/cdpi_slice_$corner.lib
read_db $layout_dir/final.odb

# The corner's own extraction from the finish session
set ::clock_tree_built 1
read_spef $layout_dir/final_$corner.spef
read_sdc $::env(LAYOUT_VIEW_SDC)
set_propagated_clock [all_clocks]

file mkdir $views_dir
write_timing_model -library_name cdpi_top_$corner $views_dir/cdpi_top_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/cdpi_top.lef
}
