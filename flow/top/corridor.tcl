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
# Every hop then spans one slice, and the first hop runs straight up from the
# pin. The registers stay fixed through both placements and are freed for
# repair and legalization.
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
# Rows above each slice
# ------------------------------------------------------------------------------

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
  set targets {}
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
    lappend targets [list [expr {$total / [llength $pins]}] $inst]
  }

  # Rows from the slice's north keep-out upwards, each filled from the west
  set first_row [expr {([$slice_box yMax] + round($top_halo * $dbu) - $core_y + $row_height - 1) / $row_height}]
  set row_ends {}
  foreach target [lsort -integer -index 0 $targets] {
    lassign $target x inst
    set width [[$inst getMaster] getWidth]
    set left [expr {$core_x + (($x - $width / 2 - $core_x) / $site_width) * $site_width}]
    set row 0
    while {$row < [llength $row_ends] && [lindex $row_ends $row] > $left} {
      incr row
    }
    if {$row == [llength $row_ends]} {
      lappend row_ends 0
    }
    lset row_ends $row [expr {$left + $width}]
    set y [expr {$core_y + ($first_row + $row) * $row_height}]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    incr placed
  }
  puts "corridor: region $region holds [llength $targets] registers in [llength $row_ends] rows"
}
puts "corridor: $placed registers placed, $unplaced without a slice pin left free"
if {$placed == 0} {
  error "no corridor register was placed"
}
