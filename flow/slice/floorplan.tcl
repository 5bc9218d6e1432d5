# ==============================================================================
# floorplan.tcl -- slice outline, macros, grid and pins
# ==============================================================================

source flow/kit.tcl
source flow/slice/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

read_kit_lefs
read_kit_liberty
read_verilog $::env(LAYOUT_NETLIST)
link_design cdpi_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set macro_area 0.0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF} [$master getName]]} {
      incr flops
    }
  }
}

set placed_area [expr {($slice_synth_cell_area + $slice_synth_flops * $slice_scan_flop_delta) * $slice_cell_growth}]
set hold_area [expr {$slice_sram_inputs * $slice_hold_per_input * $slice_hold_cell_area}]
set core_area [expr {($macro_area + $placed_area + $hold_area) / $slice_utilization}]
set sites [expr {int(ceil($core_area / $slice_core_height / $kit_site_step))}]
set core_width [expr {$sites * $kit_site_step}]
set die_width [expr {$core_width + 2 * $slice_core_margin}]
set die_height [expr {$slice_core_height + 2 * $slice_core_margin}]

puts [format "outline: macros %.1f um2, cells %.1f um2 (%d flops) in this netlist" $macro_area $cell_area $flops]
puts [format "outline: first synthesis %.1f um2, placed estimate %.1f um2, hold buffers %.1f um2" \
  $slice_synth_cell_area $placed_area $hold_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $slice_core_height $die_width $die_height]

initialize_floorplan \
  -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $slice_core_margin $slice_core_margin \
                   [expr {$slice_core_margin + $core_width}] [expr {$slice_core_margin + $slice_core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $slice_min_layer-$slice_max_layer -clock M4-$slice_max_layer

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# A column is given by its pin edge: the east edge for MY, the west edge
# for R0, so that macros of different widths line up their pins.
proc place_column {insts pin_x y gap orient} {
  foreach inst $insts {
    lassign [macro_size $inst] width height
    set x $pin_x
    if {$orient eq "MY"} {
      set x [expr {$pin_x - $width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height + $gap}]
  }
}

set banks [macros_of fakeram7_128x64]
set rings [macros_of fakeregfile_128x64]
set tables [macros_of fakeram_256x64]
if {[llength $banks] != 8 || [llength $rings] != 2 || [llength $tables] != 3} {
  error "expected 8 signature banks, 2 history macros and 3 verifier tables"
}
set rule {}
set ways {}
foreach inst $tables {
  if {[string match $slice_rule_pattern [$inst getName]]} {
    lappend rule $inst
  } else {
    lappend ways $inst
  }
}
if {[llength $rule] != 1} {
  error "no single rule table matches $slice_rule_pattern"
}

# Macro pins sit on the west edge in R0, so the west column of each pair is
# mirrored (MY) to face its partner across the channel between them.
set x0 $slice_core_margin
set y0 $slice_core_margin
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $ways 0]] table_width table_height

set bank_east_x [expr {$x0 + $bank_width + $slice_crossbar_width}]
place_column [lrange $banks 0 3] [expr {$x0 + $bank_width}] $y0 $slice_macro_gap MY
place_column [lrange $banks 4 7] $bank_east_x $y0 $slice_macro_gap R0

set way_x [expr {$x0 + $core_width - $table_width}]
place_column $ways $way_x $y0 $slice_macro_gap R0
place_column [list [lindex $rings 0] $rule [lindex $rings 1]] \
  [expr {$way_x - $slice_verifier_width}] $y0 $slice_macro_gap MY

# ------------------------------------------------------------------------------
# Rows, taps and keep-outs
# ------------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master $kit_tap \
  -endcap_master $kit_tap \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo

# Spare rows for the late changes stay partly free: one area at the north
# mouth of the crossbar, where the lane arbiter sits, and one east of the
# banks, where the candidate queue sits.
set bank_top [expr {$y0 + 4 * $bank_height + 3 * $slice_macro_gap + $slice_halo}]
set arbiter_x [expr {$x0 + $bank_width + ($slice_crossbar_width - $slice_spare_width) / 2}]
# The queue area starts clear of the end caps at the row ends beside the banks,
# which a blockage over them makes illegal.
set queue_x [expr {$bank_east_x + $bank_width + $slice_halo + $slice_spare_inset}]
set queue_y [expr {$y0 + 2 * $bank_height}]
foreach {x y} [list $arbiter_x $bank_top $queue_x $queue_y] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($x + $slice_spare_width) * $dbu)}] [expr {round(($y + $slice_spare_height) * $dbu)}]]
  $blockage setMaxDensity $slice_spare_density
}

# The lane address muxes crowd the pin face of the east bank column, and
# their select lines run upright there. A strip at half density in front of
# the face, clear of the end caps and taps, spreads them.
set face_x [expr {$bank_east_x - $slice_halo - $slice_face_gap - $slice_face_width}]
set face_blockage [odb::dbBlockage_create $block \
  [expr {round($face_x * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round(($face_x + $slice_face_width) * $dbu)}] [expr {round($bank_top * $dbu)}]]
$face_blockage setMaxDensity $slice_face_density

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name slice -voltage_domains CORE -pins $slice_supply_layer
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width $slice_m5_strap_width -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

define_pdn_grid -name sram -macro -default -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every pin is on the north edge, facing the corridor. Payload, context and
# table-load inputs take the west part, records and write-backs the east.
set split [expr {round($die_width * $slice_input_share)}]
set west_pins {}
set east_pins {}
set scan_in_pins {}
set scan_out_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(in_|cfg_valid|cfg_write|cfg_addr|cfg_wdata|clk$|rst_n$|scan_en$)} $name]} {
    lappend west_pins $name
  } elseif {[regexp {^scan_in} $name]} {
    lappend scan_in_pins $name
  } elseif {[regexp {^(rec_|ctx_|cfg_done|cfg_rdata)} $name]} {
    lappend east_pins $name
  } elseif {[regexp {^scan_out} $name]} {
    lappend scan_out_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region top:0-$split
set_io_pin_constraint -pin_names $east_pins -region top:$split-[expr {int($die_width)}]

# Scan enters at the west end and leaves at the east end, so that the nets
# from one slice's scan outputs to the next slice's scan inputs cross only
# the channel between them.
set scan_end [expr {$die_width - $slice_scan_pin_span}]
set_io_pin_constraint -pin_names $scan_in_pins -region top:0-$slice_scan_pin_span
set_io_pin_constraint -pin_names $scan_out_pins -region top:$scan_end-$die_width
place_pins \
  -hor_layers $slice_pin_layer_h \
  -ver_layers $slice_pin_layer_v \
  -exclude left:* -exclude right:* -exclude bottom:*

write_stage $layout_dir floorplan
