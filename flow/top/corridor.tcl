# ==============================================================================
# corridor.tcl -- corridor bus stages placed above their slices
# ==============================================================================

# ------------------------------------------------------------------------------
# Slice pins of a register
# ------------------------------------------------------------------------------

# Slice pins reached from one corridor register through a few gates, on its
# data input and its output, without passing another register
proc corridor_pins {inst} {
  set pins {}
  set registers {}
  set front {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {D QN} && [$iterm getNet] ne "NULL"} {
      lappend front [list [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "D" ? "back" : "forward"}]]
    }
  }
  for {set depth 0} {$depth < 3 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach entry $front {
      lassign $entry net direction
      # Resets and enables fan out too widely to point at one slice pin.
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 48} {
        continue
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [$iterm isOutputSignal] != ($direction eq "back")} {
          continue
        }
        set master [$other getMaster]
        if {[$master getName] eq "cdpi_slice"} {
          lappend pins [[$iterm getMTerm] getName]
        } elseif {[regexp {^g_corridor} [$other getName]]} {
          lappend registers $other
        } elseif {![$master isSequential] && ![$master isBlock]} {
          foreach pin [$other getITerms] {
            if {[$pin isOutputSignal] != ($direction eq "back") && [$pin getNet] ne "NULL"
                && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
              lappend next [list [$pin getNet] $direction]
            }
          }
        }
      }
    }
    set front $next
  }
  return [list [lsort -unique $pins] [lsort -unique $registers]]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Each corridor register of region j (g_corridor[j]) is placed above the
# slice pins that it serves, or, for a stage that only passes a bus on, above
# the pins of slice j that the same bit serves in the slice where it starts.
# Every hop then spans about one slice. The registers stay fixed through both
# placements and are freed for repair and legalization.
set slices [macros_of cdpi_slice]
set corridor_pins [dict create]
set corridor_registers [dict create]
set corridor_regions [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_corridor\\?\[([0-9]+)\\?\]\.} [$inst getName] -> region] && [[$inst getMaster] isSequential]} {
    lassign [corridor_pins $inst] pins registers
    dict set corridor_pins $inst $pins
    dict set corridor_registers $inst $registers
    dict set corridor_regions $inst $region
  }
}

# Pass-on stages take the pins of their neighbours, one stage a round
for {set round 0} {$round < [llength $slices]} {incr round} {
  foreach inst [dict keys $corridor_pins] {
    if {[llength [dict get $corridor_pins $inst]] == 0} {
      foreach neighbour [dict get $corridor_registers $inst] {
        if {[dict exists $corridor_pins $neighbour] && [llength [dict get $corridor_pins $neighbour]] > 0} {
          dict set corridor_pins $inst [dict get $corridor_pins $neighbour]
          break
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Spread along a slice
# ------------------------------------------------------------------------------

# Order-preserving spread of {target width} pairs, sorted by target, between
# low and high. Overlapping neighbours are merged into clusters, and each
# cluster stands at the mean of its members' targets.
proc corridor_cluster_left {cluster low high} {
  lassign $cluster first count sum width
  return [expr {min(max($sum / $count, $low), $high - $width)}]
}

proc corridor_spread {items low high} {
  set clusters {}
  set index 0
  foreach item $items {
    lassign $item target width
    set cluster [list $index 1 [expr {double($target)}] $width]
    while {[llength $clusters] > 0} {
      set previous [lindex $clusters end]
      set previous_end [expr {[corridor_cluster_left $previous $low $high] + [lindex $previous 3]}]
      if {$previous_end <= [corridor_cluster_left $cluster $low $high]} {
        break
      }
      lassign $previous first count sum width_before
      lassign $cluster - added added_sum added_width
      set cluster [list $first [expr {$count + $added}] \
        [expr {$sum + $added_sum - $added * $width_before}] [expr {$width_before + $added_width}]]
      set clusters [lrange $clusters 0 end-1]
    }
    lappend clusters $cluster
    incr index
  }
  set lefts {}
  foreach cluster $clusters {
    lassign $cluster first count
    set x [corridor_cluster_left $cluster $low $high]
    for {set k $first} {$k < $first + $count} {incr k} {
      lappend lefts $x
      set x [expr {$x + [lindex $items $k 1]}]
    }
  }
  return $lefts
}

# ------------------------------------------------------------------------------
# Rows above each slice
# ------------------------------------------------------------------------------

# The stages that pass a bus on aim at the same slice pins in every region,
# so aimed straight at them they stood in columns about 3 um wide and 60 rows
# deep, and global routing overflowed there. Each region's registers are
# therefore spread along the whole slice width in the order of their targets,
# in as many rows as a fill of top_corridor_fill needs. Consecutive registers
# take turns over the rows.
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round($kit_row * $dbu)}]
set site_width [expr {round($kit_site_step * $dbu)}]
set core_x [expr {round($top_core_margin * $dbu)}]
set core_y [expr {round($top_core_margin * $dbu)}]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set placed 0
set unplaced 0
for {set region 0} {$region < [llength $slices]} {incr region} {
  set slice [lindex $slices $region]
  set slice_box [$slice getBBox]
  set slice_width [expr {[$slice_box xMax] - [$slice_box xMin]}]
  set targets {}
  set total_width 0
  foreach inst [dict keys $corridor_regions] {
    if {[dict get $corridor_regions $inst] != $region} {
      continue
    }
    set pins [dict get $corridor_pins $inst]
    if {[llength $pins] == 0} {
      incr unplaced
      continue
    }
    set total 0
    foreach pin $pins {
      incr total [lindex [scan_pin_center [$slice findITerm $pin]] 0]
    }
    lappend targets [list [expr {$total / [llength $pins]}] [$inst getName] $inst]
    incr total_width [[$inst getMaster] getWidth]
  }
  set rows [expr {max(1, int(ceil($total_width / ($top_corridor_fill * $slice_width))))}]
  set targets [lsort -integer -index 0 [lsort -dictionary -index 1 $targets]]

  set items {}
  foreach target $targets {
    set share [expr {double([[[lindex $target 2] getMaster] getWidth]) / ($rows * $top_corridor_fill)}]
    lappend items [list [expr {[lindex $target 0] - $share / 2}] $share]
  }
  set lefts [corridor_spread $items [$slice_box xMin] [$slice_box xMax]]

  # Rows from top_corridor_gap above the slice's north keep-out upwards.
  # Rows packed against the keep-out left the slice's north pins no room to
  # leave the block, and the first routed top overflowed along that edge.
  set first_row [expr {([$slice_box yMax] + round(($top_halo + $top_corridor_gap) * $dbu) - $core_y + $row_height - 1) / $row_height}]
  set row_ends [lrepeat $rows 0]
  set moved 0.0
  set index 0
  foreach target $targets item $items left $lefts {
    set inst [lindex $target 2]
    set width [[$inst getMaster] getWidth]
    set row [expr {$index % $rows}]
    set center [expr {$left + [lindex $item 1] / 2}]
    set x [expr {$core_x + round(($center - $width / 2.0 - $core_x) / $site_width) * $site_width}]
    set x [expr {max($x, [lindex $row_ends $row])}]
    lset row_ends $row [expr {$x + $width}]
    set y [expr {$core_y + ($first_row + $row) * $row_height}]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set moved [expr {$moved + abs($x + $width / 2.0 - [lindex $target 0])}]
    incr index
    incr placed
  }
  puts [format "corridor: region %d holds %d registers in %d rows, %.1f um from their pins on average" \
    $region [llength $targets] $rows [expr {[llength $targets] > 0 ? $moved / [llength $targets] / $dbu : 0.0}]]
}
puts "corridor: $placed registers placed, $unplaced without a slice pin left free"
if {$placed == 0} {
  error "no corridor register was placed"
}
