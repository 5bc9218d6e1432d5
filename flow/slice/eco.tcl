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

# Until the change is routed, rst_n is timed against 0.4 of a period, not the
# constraint's 0.52. The placement estimates put hundreds of the start's
# reset paths over 0.52, which would drown the repair of the added cells.
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.4 * [get_property [get_clocks clk] period]}] [get_ports rst_n]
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
set registers [dict create]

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
# It returns 0 while none of them is placed yet. A register is placed by its
# data only: its scan input, scan enable and clock follow from where it lands
# (see eco_attach).
proc eco_place {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  set register [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$register && [lsearch -exact {SI SE} [[$iterm getMTerm] getName]] >= 0} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      if {[lsearch -exact {SI SE} [[$other getMTerm] getName]] >= 0} {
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

# The clock tree's root of a clock net, through its buffers and inverters,
# with the number of inversions on the way.
proc eco_clock_root {net} {
  set inversions 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inversions]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(CKINV|CKBUF|BUF|INV|HB)} $master]} {
      return [list [$driver getName] $inversions]
    }
    if {[regexp {INV} $master]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A new register, once placed, takes the clock leaf of the nearest register
# on the same clock (same root, same sense) as the one that the edits name,
# and goes ahead of that register on its scan chain.
proc eco_attach {inst near_name} {
  set block [ord::get_db_block]
  set near [eco_find Inst $near_name]
  if {$near eq "NULL"} {
    error "no instance $near_name"
  }
  set root [eco_clock_root [[$near findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set best $near
  set best_distance ""
  set roots [dict create]
  foreach other [$block getInsts] {
    if {$other eq $inst || [lsearch -exact $::added $other] >= 0 || ![[$other getMaster] isSequential]} {
      continue
    }
    set clock [$other findITerm CLK]
    set scan [$other findITerm SI]
    if {$clock eq "NULL" || $scan eq "NULL" || [$clock getNet] eq "NULL" || [$scan getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    set name [$net getName]
    if {![dict exists $roots $name]} {
      dict set roots $name [eco_clock_root $net]
    }
    if {[dict get $roots $name] ne $root} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  eco_connect $inst CLK [[[$best findITerm CLK] getNet] getName]
  eco_register $inst [$best getName]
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
  # The database holds a netlist's brackets escaped, as the start's own
  # registers show; an unescaped name does not match its pins in the
  # extracted parasitics.
  set inst [odb::dbInst_create $block $cell [string map {[ \\[ ] \\]} $name]]
  foreach {pin net} $pins {
    # A new register's clock is joined once it is placed.
    if {$near eq "" || $pin ne "CLK"} {
      eco_connect $inst $pin $net
    }
  }
  if {$near ne ""} {
    dict set ::registers $inst $near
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
dict for {inst near} $registers {
  eco_attach $inst $near
}

# An added cell that reads an input port's buffer tree (the reset) takes the
# net of that tree, of the same sense, whose driver lies nearest to it. The
# derivation knows no placement and gives every such cell the tree's first
# net, where 34 new loads on the B0 slice slowed the reset's path from the
# port by 75 ps, which the top reads in the slice's timing view.
proc eco_tree_root {net} {
  set inversions 0
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return [list $net $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return {}
    }
    if {[regexp {^INV} [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc eco_tree_nets {root} {
  set found [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [lsearch -exact $::added $inst] >= 0
          || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set next [list $out [expr {$inversions + [regexp {^INV} [[$inst getMaster] getName]]}]]
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

set retapped 0
foreach inst $added {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set root [eco_tree_root $net]
    if {$root eq ""} {
      continue
    }
    lassign $root root_net sense
    if {[[lindex [$root_net getBTerms] 0] getIoType] ne "INPUT"} {
      continue
    }
    set best ""
    set best_distance ""
    foreach entry [eco_tree_nets $root_net] {
      lassign $entry candidate inversions
      if {$candidate eq $root_net || ($inversions % 2) != ($sense % 2)} {
        continue
      }
      foreach other [$candidate getITerms] {
        if {[$other isOutputSignal]} {
          lassign [[$other getInst] getLocation] ox oy
          set distance [expr {abs($ox - $x) + abs($oy - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne "" && $best ne $net} {
      eco_connect $inst [[$iterm getMTerm] getName] [$best getName]
      incr retapped
    }
  }
}
puts "eco: $retapped inputs of added cells moved to the nearest net of their input's buffer tree"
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

# The routed change, whose extracted wires give the real delays, is timed
# with rst_n at the constraint's 0.52 of a period again.
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.52 * [get_property [get_clocks clk] period]}] [get_ports rst_n]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $swap_cells]
repair_timing -setup -setup_margin $eco_swap_margin -sequence "vt_swap" -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# ------------------------------------------------------------------------------
# Repair of the added cells on the routed change
# ------------------------------------------------------------------------------

# Where the routed wires leave an added net over the slew, capacitance or
# fanout limits, or an added cell too weak, or a path through added cells
# too short for hold, the added nets are buffered or their cells sized
# against the extracted wires, and the hold paths buffered. Buffers for
# setup are left out: on the B0 slice the repair put in over 100 of them,
# past the change's budget of cells. The cells that changed or moved are
# then legalized among the locked start cells, and their nets are routed
# again.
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
repair_design -verbose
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

# The repair and the second routing change some wires, so the threshold
# swaps are made once more on the wires as they end, with the same margin.
# On the B0 slice this took a path from the candidate queue's count into an
# added gate from -0.1 ps to a pass; where no path lies under the margin
# (ECO 1), nothing changes.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/routed.spef
read_spef $layout_dir/routed.spef
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $swap_cells]
repair_timing -setup -setup_margin $eco_swap_margin -sequence "vt_swap" -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
write_stage $layout_dir held

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/held.spef
read_spef $layout_dir/held.spef
report_timing_summary $layout_dir/eco_timing.rpt

if {$violations != 0} {
  error "$violations routing violations remain after the change"
}
