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

# Each of the eight chains runs through the four slices in series, as in the
# RTL, so the slices' scan inputs keep their nets. Behind slice 3 it takes
# a band of the top's own flops back west to its scan_out port, which lies
# on the north edge above slice 0. The bands are cut by height and run east
# to west. The first flop of a band is the one nearest slice 3's scan
# output, and the last the one nearest the port, which must not be the
# first stage of a synchronizer.
set slices [lsort -command {apply {{a b} {
  expr {[lindex [scan_inst_center $a] 0] < [lindex [scan_inst_center $b] 0] ? -1 : 1}
}}} [macros_of cdpi_slice]]
set last_slice [lindex $slices end]

# The first placement may have buffered the nets behind slice 3, so each
# chain's net is followed back from its port to the slice through them.
set chains {}
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
  set sink [$block findBTerm scan_out\[$chain\]]
  set source [$sink getNet]
  set driver [scan_net_driver $source]
  while {$driver ne "NULL" && ![string match "*dbBTerm*" $driver]
         && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [scan_net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || [string match "*dbBTerm*" $driver] || [[$driver getInst] getName] ne [$last_slice getName]} {
    error "scan chain $chain does not run from [$last_slice getName] to its port"
  }
  lappend chains [list [lindex [scan_pin_center $sink] 0] $chain $source $sink]
}
set chains [lsort -real -index 0 $chains]

set flops $core_flops
set ends {}
foreach entry $chains {
  lassign $entry position chain source sink
  set head [scan_nearest_flop $flops [$last_slice findITerm scan_out\[$chain\]]]
  set flops [lsearch -all -inline -not -exact $flops $head]
  set candidates {}
  foreach inst $flops {
    if {![scan_is_sync_first_stage $inst clk]} {
      lappend candidates $inst
    }
  }
  set tail [scan_nearest_flop $candidates $sink]
  set flops [lsearch -all -inline -not -exact $flops $tail]
  lappend ends [list $head $tail]
}

set points {}
foreach inst $flops {
  lassign [scan_inst_center $inst] x y
  lappend points [list $x $y $inst]
}
set points [lsort -real -index 1 $points]
set total [llength $points]
for {set index 0} {$index < $top_scan_chains} {incr index} {
  lassign [lindex $chains $index] position chain source sink
  lassign [lindex $ends $index] head tail
  set members [lrange $points [expr {$index * $total / $top_scan_chains}] [expr {($index + 1) * $total / $top_scan_chains - 1}]]
  set order [list $head]
  foreach point [lsort -real -decreasing -index 0 $members] {
    lappend order [lindex $point 2]
  }
  lappend order $tail
  scan_stitch_segment $order $source $sink clk
  puts "scan: scan_out\[$chain\] ends a chain with [llength $order] top flops"
}

# ------------------------------------------------------------------------------
# reg_clk chain
# ------------------------------------------------------------------------------

set band [lindex [scan_bands $register_flops 1] 0]
scan_stitch_segment $band [scan_port_net scan_in\[8\]] [$block findBTerm scan_out\[8\]] reg_clk
puts "scan: scan_out\[8\] ends a chain of [llength $band] flops"

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

# Each slice's scan enable gets a buffer of its own next to its pin. As one
# load of a group of flops, the pin of slice 2 was reached over a long leaf
# wire and missed the slice view's slew limit.
set enable_net [[$block findBTerm scan_en] getNet]
$enable_net setDoNotTouch 0
set slice_enables {}
foreach slice $slices {
  set pin [$slice findITerm scan_en]
  $pin disconnect
  lappend slice_enables $slice $pin
}

set buffers [scan_buffer_tree scan_en $top_scan_fanout $top_scan_buffer]
puts "scan: scan_en drives $buffers buffers"

set master [[ord::get_db] findMaster $top_scan_buffer]
$enable_net setDoNotTouch 0
foreach {slice pin} $slice_enables {
  set name scan_en_buffer_[$slice getName]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  lassign [scan_pin_center $pin] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y) + 2000}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
$enable_net setDoNotTouch 1
connect_supplies

write_stage $layout_dir stitched
