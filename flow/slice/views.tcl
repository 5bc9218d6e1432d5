# ==============================================================================
# views.tcl -- slice abstract and timing view of one corner
# ==============================================================================

source flow/kit.tcl
set_thread_count $::env(LAYOUT_THREADS)
set views_dir $::env(LAYOUT_VIEWS)
set corner $::env(LAYOUT_CORNER)

# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold misses
# at the top.
read_kit_liberty $corner
read_db $::env(LAYOUT_DIR)/placed.odb
read_sdc $::env(LAYOUT_VIEW_SDC)
read_kit_parasitics
estimate_parasitics -placement

file mkdir $views_dir
write_timing_model -library_name cdpi_slice_$corner $views_dir/cdpi_slice_$corner.lib

# The abstract does not depend on the corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/cdpi_slice.lef
}
