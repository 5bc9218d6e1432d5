# ==============================================================================
# finish.tcl -- slice fill, final database and views of one corner
# ==============================================================================

source flow/kit.tcl
source flow/slice/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)
set views_dir  $::env(LAYOUT_FINAL_VIEWS)
set corner     $::env(LAYOUT_CORNER)

# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold misses
# at the top.
read_kit_liberty $corner

# ------------------------------------------------------------------------------
# Fill and final database
# ------------------------------------------------------------------------------

# The slow session fills the rows and writes the database that the other
# corners and the GDS read. Decap cells are left out, because placed after
# routing they can break the spacing to wires. Each threshold voltage has its
# own implant, so every flavour of filler is offered.
if {$corner eq "SS"} {
  read_db $layout_dir/held.odb
  filler_placement -prefix FILLER_ [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  connect_supplies
  check_supplies
  write_stage $layout_dir final
  write_verilog $layout_dir/final.v
} else {
  read_db $layout_dir/final.odb
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_VIEW_SDC)
set_propagated_clock [all_clocks]
read_kit_parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final_$corner.spef
read_spef $layout_dir/final_$corner.spef

file mkdir $views_dir
write_timing_model -library_name cdpi_slice_$corner $views_dir/cdpi_slice_$corner.lib

# The views' constraints leave out the port drivers, so the report is close
# to, not equal to, what sign-off reads at this corner.
report_timing_summary $layout_dir/final_$corner.rpt
report_clock_skew -digits 1 >> $layout_dir/final_$corner.rpt

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/cdpi_slice.lef
}
