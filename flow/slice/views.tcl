# ==============================================================================
# views.tcl -- slice abstract and slow timing view
# ==============================================================================

source flow/kit.tcl
set_thread_count $::env(LAYOUT_THREADS)
set views_dir $::env(LAYOUT_VIEWS)

read_kit_liberty
read_db $::env(LAYOUT_DIR)/placed.odb

# The view is written without the port drivers of the slow library, which
# would otherwise be counted into every arc.
set sdc_for_views 1
read_sdc $::env(LAYOUT_SDC)
read_kit_parasitics
estimate_parasitics -placement

file mkdir $views_dir
write_abstract_lef -bloat_occupied_layers $views_dir/cdpi_slice.lef
write_timing_model -library_name cdpi_slice_SS $views_dir/cdpi_slice_SS.lib
