# ==============================================================================
# stitch.tcl -- slice scan chains stitched by location
# ==============================================================================

source flow/kit.tcl
source flow/scan_chains.tcl
source flow/slice/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

read_kit_liberty
read_db $layout_dir/scan.odb
read_sdc $::env(LAYOUT_SDC)
read_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $slice_min_layer-$slice_max_layer -clock M4-$slice_max_layer
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# The first placement is already timing driven, so that the flops stay near
# the places by which they are stitched when placement goes on afterwards.
# The scan enable is kept out of its repair, because the tree below is built
# by location instead.
[[$block findBTerm scan_en] getNet] setDoNotTouch 1
global_placement -timing_driven -density $slice_density

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set flops [scan_flops]
foreach inst $flops {
  set root [scan_clock_root $inst]
  if {$root ne "clk"} {
    error "[$inst getName] is clocked from '$root', not from clk"
  }
}

# Every chain starts at the flop nearest its scan_in pin and ends at the
# flop nearest its scan_out pin. Those pins sit at the two ends of the north
# edge, so the top's direct nets between slices and from its own scan inputs
# reach a register next to the pin, as every other port does.
set ends {}
for {set chain 0} {$chain < $slice_scan_chains} {incr chain} {
  set head [scan_nearest_flop $flops [$block findBTerm scan_in\[$chain\]]]
  set flops [lsearch -all -inline -not -exact $flops $head]
  set tail [scan_nearest_flop $flops [$block findBTerm scan_out\[$chain\]]]
  set flops [lsearch -all -inline -not -exact $flops $tail]
  lappend ends [list $head $tail]
}

# The corners at the two ends of the north edge hold no logic after the
# first placement, so the nearest flops lay over 35 um from the pins. The
# end flops are moved under their pins, legalized there and kept in place.
for {set chain 0} {$chain < $slice_scan_chains} {incr chain} {
  lassign [lindex $ends $chain] head tail
  foreach inst [list $head $tail] port [list scan_in\[$chain\] scan_out\[$chain\]] {
    lassign [scan_pin_center [$block findBTerm $port]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y) - 2000}]
  }
}
detailed_placement
foreach end $ends {
  foreach inst $end {
    $inst setPlacementStatus FIRM
  }
}

# The other flops are cut into bands, one a chain.
set bands [scan_bands $flops $slice_scan_chains]
for {set chain 0} {$chain < $slice_scan_chains} {incr chain} {
  lassign [lindex $ends $chain] head tail
  set source [scan_port_net scan_in\[$chain\]]
  set sink [$block findBTerm scan_out\[$chain\]]
  set order [concat [list $head] [lindex $bands $chain] [list $tail]]
  scan_stitch_segment $order $source $sink clk
  puts "scan: [$sink getName] ends a chain of [llength $order] flops"
}

set buffers [scan_buffer_tree scan_en $slice_scan_fanout $slice_scan_buffer]
puts "scan: scan_en drives $buffers buffers"
connect_supplies

write_stage $layout_dir stitched
