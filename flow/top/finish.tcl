# ==============================================================================
# finish.tcl -- top fill, final database and corner report
# ==============================================================================

source flow/kit.tcl
source flow/top/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)
set corner     $::env(LAYOUT_CORNER)

# One corner a session, with the slice view of the same corner
read_kit_liberty $corner
read_liberty $::env(LAYOUT_BLOCK_VIEWS)/cdpi_slice_$corner.lib

# ------------------------------------------------------------------------------
# Fill and final database
# ------------------------------------------------------------------------------

# Decap cells are left out, because placed after routing they can break the
# spacing to wires. Each threshold voltage has its own implant, so every
# flavour of filler is offered.
if {$corner eq "SS"} {
  read_db $layout_dir/mended.odb
  filler_placement -prefix FILLER_ [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  connect_supplies
  check_supplies
  write_stage $layout_dir final
  write_verilog $layout_dir/final.v
} else {
  read_db $layout_dir/final.odb
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_kit_parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final_$corner.spef
read_spef $layout_dir/final_$corner.spef

report_timing_summary $layout_dir/final_$corner.rpt
report_clock_skew -digits 1 >> $layout_dir/final_$corner.rpt
