# ==============================================================================
# settings.tcl -- top layout settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set top_die_width           1050.0
set top_die_height          175.0
set top_core_margin         1.08

# ------------------------------------------------------------------------------
# Macros and blocks
# ------------------------------------------------------------------------------

set top_dispatch_width      30.0
set top_store_channel       16.0
set top_slice_start         110.0
set top_slice_channel       11.9
set top_channel_limit       12.0
set top_merge_width         30.0
set top_halo                1.08
set top_corridor_height     50.0
set top_corridor_fill       0.12
set top_corridor_gap        2.16

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

set top_pin_layer_h         M4
set top_pin_layer_v         M5
set top_register_pins_end   120.0
set top_scan_pins_end       140.0
set top_min_layer           M2
set top_max_layer           M7

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set top_port_skew           10.0
set top_port_rounds         4
set top_port_buffer         BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set top_strap_width         2.0
set top_m8_pitch            8.0
set top_m9_pitch            8.0
set top_join_width          0.544
set top_join_spacing        0.072
set top_join_pitch          10.8
set top_slice_join_pitch    2.7
set top_slice_grid_gap      0.5
set top_memory_strap_pitch  1.08

# ------------------------------------------------------------------------------
# Scan and placement
# ------------------------------------------------------------------------------

set top_scan_chains         8
set top_scan_fanout         24
set top_scan_buffer         BUFx4f_ASAP7_75t_R
set top_density             0.55
