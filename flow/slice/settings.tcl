# ==============================================================================
# settings.tcl -- slice layout settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set slice_utilization       0.46
set slice_synth_cells       24228
set slice_synth_cell_area   3807.4
set slice_synth_flops       6114
set slice_scan_flop_delta   0.0729
set slice_cell_growth       1.16
set slice_sram_inputs       966
set slice_hold_per_input    5
set slice_hold_cell_area    0.08748
set slice_core_height       117.72
set slice_core_margin       1.08

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set slice_macro_gap         0.54
set slice_halo              1.08
set slice_crossbar_width    30.24
set slice_verifier_width    25.38
set slice_rule_pattern      *rule*

# ------------------------------------------------------------------------------
# Spare rows
# ------------------------------------------------------------------------------

set slice_spare_width       10.8
set slice_spare_height      2.16
set slice_spare_density     30
set slice_spare_inset       2.16
set slice_face_gap          0.18
set slice_face_width        2.16
set slice_face_density      50

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

set slice_pin_layer_h       M4
set slice_pin_layer_v       M5
set slice_input_share       0.55
set slice_min_layer         M2
set slice_max_layer         M6
set slice_supply_layer      M6

# At 0.216 um the kit's wide-strap via rule fills each memory pin's 96 nm
# M4 height, an even multiple of the M4 minimum width that DRC rejects
# (M4.W.3). At 0.312 um the straps take rows of single cuts, 24 nm high.
set slice_m5_strap_width    0.312

# ------------------------------------------------------------------------------
# Scan and placement
# ------------------------------------------------------------------------------

set slice_scan_chains       8
set slice_scan_fanout       24
set slice_scan_buffer       BUFx4f_ASAP7_75t_R
set slice_scan_pin_span     6
set slice_density           0.45
