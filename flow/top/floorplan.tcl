# ==============================================================================
# floorplan.tcl -- top strip, blocks, macros, grid and pins
# ==============================================================================

source flow/kit.tcl
source flow/top/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

read_kit_lefs
read_lef $::env(LAYOUT_BLOCK_LEF)
read_kit_liberty
read_liberty $::env(LAYOUT_BLOCK_LIB)
read_verilog $::env(LAYOUT_NETLIST)
link_design cdpi_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set rows [expr {int(($top_die_height - 2 * $top_core_margin) / $kit_row)}]
set sites [expr {int(($top_die_width - 2 * $top_core_margin) / $kit_site_step)}]
set core_width [expr {$sites * $kit_site_step}]
set core_height [expr {$rows * $kit_row}]
set x0 $top_core_margin
set y0 $top_core_margin

initialize_floorplan \
  -site $kit_site \
  -die_area [list 0 0 $top_die_width $top_die_height] \
  -core_area [list $x0 $y0 [expr {$x0 + $core_width}] [expr {$y0 + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $top_min_layer-$top_max_layer -clock M4-$top_max_layer

# ------------------------------------------------------------------------------
# Context store and record queue
# ------------------------------------------------------------------------------

# The two store macros face each other across the store logic, the west one
# mirrored (MY) so that its pins, on the west edge in R0, face east.
set stores [macros_of fakeram7_2048x39]
set queue [macros_of fakeregfile_128x64]
set slices [macros_of cdpi_slice]
if {[llength $stores] != 2 || [llength $queue] != 1 || [llength $slices] != 4} {
  error "expected 2 context store macros, 1 record queue and 4 slices"
}
lassign [macro_size [lindex $stores 0]] store_width store_height
set store_y [expr {$y0 + ($core_height - $store_height) / 2}]
set store_x [expr {$x0 + $top_dispatch_width}]
place_macro -macro_name [[lindex $stores 0] getName] -location [list $store_x $store_y] -orientation MY
place_macro -macro_name [[lindex $stores 1] getName] \
  -location [list [expr {$store_x + $store_width + $top_store_channel}] $store_y] -orientation R0

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# The slices stand in a row on the south edge with their pins facing the
# corridor to the north.
lassign [macro_size [lindex $slices 0]] slice_width slice_height
set slice_x $top_slice_start
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $slice_x $y0] -orientation R0
  set slice_x [expr {$slice_x + $slice_width + $top_slice_channel}]
}
set merge_x [expr {$slice_x - $top_slice_channel + $top_merge_width}]

lassign [macro_size [lindex $queue 0]] queue_width queue_height
set queue_y [expr {$y0 + $core_height - $top_corridor_height - $queue_height}]
place_macro -macro_name [[lindex $queue 0] getName] -location [list $merge_x $queue_y] -orientation R0

foreach inst [concat $stores $queue $slices] {
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Rows, taps and keep-outs
# ------------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master $kit_tap \
  -endcap_master $kit_tap \
  -halo_width_x $top_halo \
  -halo_width_y $top_halo

# The channels between slices carry supply and a few wires only. They are
# closed to cells, and their rows, too short for taps, are removed with the
# end caps on them, which sign-off's placement check found in blocked rows.
for {set index 0} {$index < 3} {incr index} {
  set west [[lindex $slices $index] getBBox]
  set east [[lindex $slices [expr {$index + 1}]] getBBox]
  set channel_top 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin]} {
      set channel_top [expr {max($channel_top, [$box yMax])}]
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $kit_tap && [$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin]
        && [$box yMax] <= $channel_top} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M8 both run east to west, so the M7 straps that join the slices'
# M6 pins run the whole strip and also carry the rows of the top to M8.
# M8 and M9 carry supply only, each net a quarter of each layer in straps of
# 2 um, the widest that the PDK allows on either layer.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $top_join_width -pitch $top_join_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $top_strap_width -spacing [expr {$top_m8_pitch / 2 - $top_strap_width}] \
  -pitch $top_m8_pitch -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $top_strap_width -spacing [expr {$top_m9_pitch / 2 - $top_strap_width}] \
  -pitch $top_m9_pitch -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias of V6 and V7 at the default pitch break the cut spacing of the PDK
# rules, and so do those of V8, so every joint above M6 has its cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The drop analysis of sign-off feeds a block at the middle of each of its
# supply pins, so one pair of the slices' own M7 joins straddles the slice's
# centre line. The first row north of a slice has its rail 1.06 um above
# the slice, inside the keep-out, so the top's straps stop only 0.5 um
# above the slice, and the M2 to M5 vias of that rail land inside them.
set join_pair [expr {$top_join_width + $top_join_spacing}]
set join_offset [expr {fmod($slice_width / 2 - $join_pair / 2, $top_slice_join_pitch)}]
define_pdn_grid -name slices -macro -cells cdpi_slice -voltage_domains CORE \
  -halo [list $top_halo $top_halo $top_halo $top_slice_grid_gap]
add_pdn_stripe -grid slices -layer M7 -width $top_join_width -spacing $top_join_spacing \
  -pitch $top_slice_join_pitch -offset $join_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.08

# A memory reaches the grid through its thin M4 pins alone, so each gets
# M5 straps of its own.
define_pdn_grid -name sram -macro -cells {fakeram7_2048x39 fakeregfile_128x64} -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo [list $top_halo $top_halo $top_halo $top_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $top_memory_strap_pitch -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Payload on the west edge, records on the east edge, and the register port
# at the west end of the north edge. Core clock and reset enter with the
# payload. The core scan ports follow the register port on the north edge,
# above the scan inputs of slice 0, where each chain starts and, after its
# way back through the top's own flops, ends.
set west_pins {}
set east_pins {}
set north_pins {}
set scan_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(pl_|clk$|rst_n$|scan_en$)} $name]} {
    lappend west_pins $name
  } elseif {[regexp {^rec_} $name]} {
    lappend east_pins $name
  } elseif {[regexp {^(scan_in|scan_out)\[[0-7]\]} $name]} {
    lappend scan_pins $name
  } elseif {[regexp {^(reg_|scan_in\[8\]|scan_out\[8\])} $name]} {
    lappend north_pins $name
  } else {
    error "no side for pin $name"
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $north_pins -region top:0-$top_register_pins_end
set_io_pin_constraint -pin_names $scan_pins -region top:$top_register_pins_end-$top_scan_pins_end
place_pins \
  -hor_layers $top_pin_layer_h \
  -ver_layers $top_pin_layer_v \
  -exclude bottom:* \
  -exclude top:$top_scan_pins_end-[expr {int($top_die_width)}]

write_stage $layout_dir floorplan
