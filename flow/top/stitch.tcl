# ==============================================================================
# stitch.tcl -- top scan segments stitched by location
# ==============================================================================

source flow/kit.tcl
source flow/scan_chains.tcl
source flow/top/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

read_kit_liberty
read_liberty $::env(LAYOUT_BLOCK_LIB)
read_db $layout_dir/scan.odb
read_sdc $::env(LAYOUT_SDC)
read_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $top_min_layer-$top_max_layer -clock M4-$top_max_layer
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Corridor stages
# ------------------------------------------------------------------------------

# The bus stages are fixed above their slices before the first placement, so
# that the chains are stitched through them where they stay.
source flow/top/corridor.tcl

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# The first placement is already timing driven, so that the flops stay near
# the places by which they are stitched when placement goes on afterwards.
# The scan enable is kept out of its repair, because the tree below is built
# by location instead.
[[$block findBTerm scan_en] getNet] setDoNotTouch 1
global_placement -timing_driven -density $top_density

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set core_flops {}
set register_flops {}
foreach inst [scan_flops] {
  set root [scan_clock_root $inst]
  switch -- $root {
    clk     { lappend core_flops $inst }
    reg_clk { lappend register_flops $inst }
    default { error "[$inst getName] is clocked from '$root'" }
  }
}
puts "scan: [llength $core_flops] clk flops, [llength $register_flops] reg_clk flops"

# ------------------------------------------------------------------------------
# clk chains
# ------------------------------------------------------------------------------

# Each of the eight chains already runs through the four slices in series.
# The top flops are cut into five groups by their place along the strip,
# and each group joins every chain just ahead of the next slice, or ahead of
# scan_out behind the last one.
set slices [macros_of cdpi_slice]
set centers {}
foreach slice $slices {
  lappend centers [lindex [scan_inst_center $slice] 0]
}
set groups [lrepeat [expr {[llength $slices] + 1}] {}]
foreach inst $core_flops {
  set x [lindex [scan_inst_center $inst] 0]
  set group 0
  foreach center $centers {
    if {$x >= $center} {
      incr group
    }
  }
  lset groups $group [concat [lindex $groups $group] [list $inst]]
}

for {set group 0} {$group <= [llength $slices]} {incr group} {
  set chains {}
  for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
    if {$group < [llength $slices]} {
      set sink [[lindex $slices $group] findITerm scan_in\[$chain\]]
    } else {
      set sink [$block findBTerm scan_out\[$chain\]]
    }
    set source [$sink getNet]
    if {$source eq "NULL"} {
      error "scan chain $chain is open ahead of [$sink getName]"
    }
    lassign [scan_pin_center [scan_net_driver $source]] source_x
    lassign [scan_pin_center $sink] sink_x
    lappend chains [list [expr {($source_x + $sink_x) / 2}] $source $sink]
  }
  set chains [lsort -real -index 0 $chains]
  set bands [scan_bands [lindex $groups $group] $top_scan_chains]
  foreach chain $chains band $bands {
    lassign $chain position source sink
    scan_stitch_segment $band $source $sink clk
  }
  puts "scan: group $group of [llength [lindex $groups $group]] flops joins the clk chains"
}

# ------------------------------------------------------------------------------
# reg_clk chain
# ------------------------------------------------------------------------------

set band [lindex [scan_bands $register_flops 1] 0]
scan_stitch_segment $band [scan_port_net scan_in\[8\]] [$block findBTerm scan_out\[8\]] reg_clk
puts "scan: scan_out\[8\] ends a chain of [llength $band] flops"

set buffers [scan_buffer_tree scan_en $top_scan_fanout $top_scan_buffer]
puts "scan: scan_en drives $buffers buffers"
connect_supplies

write_stage $layout_dir stitched
