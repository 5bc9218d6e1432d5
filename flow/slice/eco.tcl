# ==============================================================================
# eco.tcl -- functional change on the routed slice
# ==============================================================================

source flow/kit.tcl
source flow/scan_chains.tcl
source flow/slice/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

read_kit_liberty
read_db $::env(LAYOUT_START)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $slice_min_layer-$slice_max_layer -clock M4-$slice_max_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The start's own placement is kept: only added cells move.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set touched {}
set added {}

# Names in the edits are the netlist's. The database escapes the brackets
# of a flattened name, so both forms are tried.
proc eco_find {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [eco_find Net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  lappend ::touched [$net getName]
  return $net
}

proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
}

# A cell is placed at the middle of the placed cells that it connects to.
# It returns 0 while none of them is placed yet.
proc eco_place {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$cell getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

# A new register becomes a scan flop of the same drive and threshold, takes
# the clock and scan enable of the register named beside it and goes ahead of
# it on its chain, so that it also serves the last flop of a chain.
proc eco_register {inst near_name} {
  set near [eco_find Inst $near_name]
  [$inst findITerm SE] connect [[$near findITerm SE] getNet]
  set near_input [$near findITerm SI]
  set chain [$near_input getNet]
  if {$chain eq "NULL"} {
    error "$near_name has no scan input"
  }
  $near_input disconnect
  [$inst findITerm SI] connect $chain
  $near_input connect [[$inst findITerm QN] getNet]
  lappend ::touched [$chain getName] [[[$inst findITerm QN] getNet] getName]
}

proc eco_add {name master pins near} {
  set block [ord::get_db_block]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
  }
  if {$near ne ""} {
    eco_register $inst $near
  }
  lappend ::added $inst
}

proc eco_move {cell pin net} {
  set inst [eco_find Inst $cell]
  if {$inst eq "NULL"} {
    error "no instance $cell"
  }
  eco_connect $inst $pin $net
}

proc eco_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  lappend ::touched [$old getName]
  $bterm disconnect
  $bterm connect [eco_net $net]
}

proc eco_remove {cell} {
  set inst [eco_find Inst $cell]
  if {$inst eq "NULL"} {
    error "no instance $cell"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend ::touched [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}

source $::env(LAYOUT_EDITS)
puts "eco: [llength $added] cells added"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Cells that connect only to other new cells are placed in later passes.
set unplaced $added
while {[llength $unplaced] > 0} {
  set left {}
  foreach inst $unplaced {
    if {![eco_place $inst]} {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $unplaced]} {
    error "[llength $left] added cells connect to no placed cell"
  }
  set unplaced $left
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Timing of the added cells
# They come from a synthesis of the whole slice that met the clock by its own
# estimate only, and on the fixed placement their cones run late. They are
# sized or taken to a faster threshold on the placed wires, but not buffered,
# since buffers count against the change's budget of cells. Every
# start cell and every net that no added cell touches is left as it is, so
# start paths that the placement estimate reads late are not changed. The
# margin covers the routed wires.
set eco_setup_margin 40
set added_names [lmap inst $added {$inst getName}]
set added_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend added_nets [$net getName]
    }
  }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $added_names]
unset_dont_touch [get_nets [lsort -unique $added_nets]]
estimate_parasitics -placement
repair_timing -setup -setup_margin $eco_setup_margin -sequence "size,vt_swap" -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
detailed_placement

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
connect_supplies

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again.
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental
detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1

set violations [layout_route_violations $layout_dir/eco_drc.rpt]
puts "eco: $violations violations after routing"

# ------------------------------------------------------------------------------
# Threshold swaps on the routed change
# ------------------------------------------------------------------------------

# An added cell can feed a long path that the start keeps, where sizing the
# added cells is not enough (ECO 2's dropped count enters the carry chain of
# the candidate counter). With the routed wires extracted, the logic cells
# of the paths that still fail take a faster threshold. A swap keeps the
# footprint, the pins and the wires, so nothing moves or is routed again.
# Registers, clock gates and nets stay as they are.
set eco_swap_margin 10
set swap_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && ![$master isSequential]
      && ![regexp {^(ICG|TAPCELL|TIE)} [$master getName]]} {
    lappend swap_cells [$inst getName]
  }
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/routed.spef
read_spef $layout_dir/routed.spef
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $swap_cells]
repair_timing -setup -setup_margin $eco_swap_margin -sequence "vt_swap" -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# ------------------------------------------------------------------------------
# Repair of the added cells on the routed change
# ------------------------------------------------------------------------------

# Where the routed wires leave an added cell too weak, or a path through
# added cells too short for hold (a new register's reset taken from rst_n
# near the port), the added cells are sized against the extracted wires and
# the hold paths buffered. Buffers for setup are left out: on the B0 slice
# the repair put in over 100 of them, past the change's budget of cells. The cells that changed or moved are then legalized
# among the locked start cells, and their nets are routed again.
set eco_hold_margin 10
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $added_names]
unset_dont_touch [get_nets [lsort -unique $added_nets]]
repair_timing -setup -setup_margin $eco_swap_margin -sequence "size,vt_swap" -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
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

set repaired 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr repaired
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $repaired cells sized, buffered or moved on the routed change, [dict size $rerouted] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1
set violations [layout_route_violations $layout_dir/eco_drc.rpt]
puts "eco: $violations violations after the second routing"
write_stage $layout_dir held

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/held.spef
read_spef $layout_dir/held.spef
report_timing_summary $layout_dir/eco_timing.rpt

if {$violations != 0} {
  error "$violations routing violations remain after the change"
}
