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

# Bands are handed to the chains in the order of their scan ports along the
# north edge.
set chains {}
for {set chain 0} {$chain < $slice_scan_chains} {incr chain} {
  set source [scan_port_net scan_in\[$chain\]]
  set sink [$block findBTerm scan_out\[$chain\]]
  lassign [scan_pin_center [$block findBTerm scan_in\[$chain\]]] source_x
  lassign [scan_pin_center $sink] sink_x
  lappend chains [list [expr {($source_x + $sink_x) / 2}] $source $sink]
}
set chains [lsort -real -index 0 $chains]

set bands [scan_bands $flops $slice_scan_chains]
foreach chain $chains band $bands {
  lassign $chain position source sink
  scan_stitch_segment $band $source $sink clk
  puts "scan: [$sink getName] ends a chain of [llength $band] flops"
}

set buffers [scan_buffer_tree scan_en $slice_scan_fanout $slice_scan_buffer]
puts "scan: scan_en drives $buffers buffers"
connect_supplies

write_stage $layout_dir stitched
