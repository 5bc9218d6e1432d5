# ==============================================================================
# cts.tcl -- top clock trees and setup repair
# ==============================================================================

source flow/kit.tcl
source flow/clock_tree.tcl
source $::env(LAYOUT_HOOKS)
source flow/top/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

# The slices are timed from their routed views from here on. Their abstract
# is the one that the floorplan read, since it blocks every layer up to M6
# over the whole slice either way.
read_kit_liberty
read_liberty $::env(LAYOUT_BLOCK_LIB)
read_db $layout_dir/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(LAYOUT_SDC)
read_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $top_min_layer-$top_max_layer -clock M4-$top_max_layer

# The platform estimates every clock wire at the resistance of the lowest
# layers, about 2.7 times that of M5, where the trees are routed.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Input ports
# ------------------------------------------------------------------------------

# Sign-off wants a buffer between every switching input and the logic that it
# meets; the first routed top had 84 ports that met logic directly.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# ------------------------------------------------------------------------------
# Memory clock pins off the trees
# ------------------------------------------------------------------------------

set detached [clock_detach_macros {fakeram7_2048x39 fakeregfile_128x64}]
puts "clock: [llength $detached] memory clock pins taken off the trees"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Each slice view carries the latency of its own tree (about 270 ps at SS),
# so the builder reaches the slice pins that much ahead of the top's
# registers.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root    BUFx16f_ASAP7_75t_L
set tree_skew    25

layout_clock_tree $tree_buffers $tree_root $tree_skew

# ------------------------------------------------------------------------------
# Memory clock pins on the register tree
# ------------------------------------------------------------------------------

clock_attach_nearest $detached BUFx8_ASAP7_75t_L
clock_buffer_bare {clk reg_clk} BUFx4_ASAP7_75t_L
detailed_placement
connect_supplies

# ------------------------------------------------------------------------------
# Constraints behind the trees
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port registers at the mean arrival
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, and
# the tree builder ignores set_clock_latency on pins. The port registers of
# a leaf that arrive more than top_port_skew early therefore get one buffer
# in front of their clock pins, one level a round. Late ones are only
# reported.
proc port_clock_pin {iterm} {
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[get_property $pin lib_pin_name] eq [[$iterm getMTerm] getName]} {
      return $pin
    }
  }
  error "no timing pin for [clock_pin_name $iterm]"
}

proc port_arrival {iterm} {
  with_output_to_variable text [list report_arrival -digits 3 [port_clock_pin $iterm]]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

set port_cells [dict create]
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      dict set port_cells [get_full_name $cell] 1
    }
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
  }
}
set port_clock_pins {}
foreach name [dict keys $port_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
    lappend port_clock_pins [$inst findITerm CLK]
  }
}
puts "clock: [llength $port_clock_pins] registers on port paths"

set added 0
for {set round 0} {$round <= $top_port_rounds} {incr round} {
  set means [dict create]
  foreach clock {clk reg_clk} {
    dict set means $clock [mean_clock_arrival $clock]
  }
  set early [dict create]
  set offsets {}
  foreach iterm $port_clock_pins {
    set arrival [port_arrival $iterm]
    if {[llength $arrival] == 0} {
      continue
    }
    lassign $arrival clock time
    set offset [expr {$time - [dict get $means $clock]}]
    lappend offsets $offset
    if {$offset < -$top_port_skew} {
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  set offsets [lsort -real $offsets]
  puts [format "clock: round %d, port registers %.1f to %.1f ps from the mean, %d leaves with early ones" \
    $round [lindex $offsets 0] [lindex $offsets end] [dict size $early]]
  if {[dict size $early] == 0 || $round == $top_port_rounds} {
    break
  }
  dict for {net iterms} $early {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach iterm $iterms {
      lassign [clock_point $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [port_clock_pin $iterm]
    }
    set count [llength $iterms]
    set name port_clock_$added
    insert_buffer -buffer_cell $top_port_buffer -load_pins $pins \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    incr added
  }
  detailed_placement
  estimate_parasitics -placement
}
connect_supplies
puts "clock: $added buffers put the port registers at the mean"

set report $layout_dir/cts_timing.rpt
report_clock_skew -digits 1 > $report
set channel [open $report a]
puts $channel [format "port registers %.1f to %.1f ps from the mean arrival, %d buffers" \
  [lindex $offsets 0] [lindex $offsets end] $added]
close $channel
clock_report_pins $report [concat \
  [lmap entry $detached {clock_pin_name [lindex $entry 0]}] \
  [lmap slice [macros_of cdpi_slice] {string cat [$slice getName] /clk}]]
report_timing_summary $layout_dir/cts_before_repair.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set hold_margin 10

# The scan enable is a constant in the timing of both modes, so the repairs
# see no slew on its tree unless the case analysis is lifted; sign-off checks
# that slew all the same. In the first clean sign-off the setup repair had
# removed buffers of the tree and sized the rest for area, which left a
# two-drive buffer and eight corridor flops on the pin of slice 1: 0.41 ns at
# SS against the slice view's 0.178 ns. The tree is therefore repaired with
# the constant lifted and then held, buffers and nets, from the port to the
# scan inputs, before the timing repairs run.
proc hold_enable_tree {block} {
  set nets [list [[$block findBTerm scan_en] getNet]]
  set held 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]
          || ![regexp {^(BUF|INV)} [$master getName]]} {
        continue
      }
      $inst setDoNotTouch 1
      incr held
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $held
}

unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "scan: [hold_enable_tree $block] buffers of the scan enable tree held"
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
estimate_parasitics -placement

write_stage $layout_dir tree

report_clock_skew -digits 1 >> $report
report_timing_summary $layout_dir/tree_timing.rpt
