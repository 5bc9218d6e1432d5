# ==============================================================================
# slew.tcl -- scan enable slew repair on the routed top
# ==============================================================================

source flow/kit.tcl
source $::env(LAYOUT_HOOKS)
source flow/top/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

read_kit_liberty
read_liberty $::env(LAYOUT_BLOCK_LIB)
read_db $layout_dir/held.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $top_min_layer-$top_max_layer -clock M4-$top_max_layer
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/held.spef
read_spef $layout_dir/held.spef

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# The tree is repaired on placement estimates and then held (cts.tcl). On the
# routed wires of R22 one of its buffers drove a load 3 ps over the 0.32 ns
# slew limit at SS in sign-off, so the tree alone is repaired again here on
# extracted wires, with 10% of the limit in hand, and only its changed cells
# move and its changed nets are routed again.
set tree_cells {}
set tree_nets {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]
        || ![regexp {^(BUF|INV)} [$master getName]]} {
      continue
    }
    lappend tree_cells [$inst getName]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}
puts "slew: scan enable tree of [llength $tree_cells] buffers and [llength $tree_nets] nets"

set start_status [dict create]
set before [dict create]
set held_cells {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
  }
}

remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $tree_cells]
unset_dont_touch [get_nets $tree_nets]
repair_design -slew_margin 10 -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set_case_analysis 0 [get_ports scan_en]

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
connect_supplies

# What was held stays held, and the changed cells and nets join it.
foreach name $held_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
set changed 0
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  $net setDoNotTouch 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "slew: $changed cells sized, buffered or moved, [dict size $rerouted] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $layout_dir/slew_drc.rpt -verbose 1
set violations [layout_route_violations $layout_dir/slew_drc.rpt]
puts "slew: $violations violations after routing"

write_stage $layout_dir mended

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/mended.spef
read_spef $layout_dir/mended.spef
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators > $layout_dir/slew.rpt
set_case_analysis 0 [get_ports scan_en]
report_timing_summary $layout_dir/slew_timing.rpt

if {$violations != 0} {
  error "$violations routing violations remain after the slew repair"
}
