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

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

file mkdir $views_dir
write_timing_model -library_name cdpi_top_$corner $views_dir/cdpi_top_$corner.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The grid has no supply pins of its own, and without them the abstract would
# give every shape of it as pin. The chip joins the supply on the M9 straps
# alone, so these become the pins, in this session only, and the rest of the
# grid is left to the blockages.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set supply_layer [[[ord::get_db] getTech] findLayer M9]
  foreach {name use} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    set term [odb::dbBTerm_create $net $name]
    $term setSigType $use
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    $pin setPlacementStatus FIRM
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $supply_layer} {
          odb::dbBox_create $pin $supply_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/cdpi_top.lef
}
