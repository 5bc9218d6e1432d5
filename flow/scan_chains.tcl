# ==============================================================================
# scan_chains.tcl -- scan flop swap, chain stitching, scan_en tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage. The scan
# flop has QN only, like the flop it replaces, so data polarity is kept and
# each chain inverts at every stage.
proc scan_replace_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDFH} $name]} {
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
      if {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
        error "[$inst getName] ($name) has no scan equivalent"
      }
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $master $inst_name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# ------------------------------------------------------------------------------
# Geometry and clock queries
# ------------------------------------------------------------------------------

proc scan_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_pin_center {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock pin is followed back through buffers, inverters and clock gates
# to the port that drives it.
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A flop whose D comes straight from a flop of another clock is the first
# stage of a synchronizer.
proc scan_is_sync_first_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [scan_net_driver $net]
  if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
    return 0
  }
  set source [$driver getInst]
  if {![regexp {^SDFH} [[$source getMaster] getName]]} {
    return 0
  }
  return [expr {[scan_clock_root $source] ne $root}]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Flops are cut into bands of equal count by x. Each band runs south along
# its west half and back north along its east half, so both of its ends lie
# near the north edge, where the scan ports are.
proc scan_bands {flops count} {
  set points {}
  foreach inst $flops {
    lassign [scan_inst_center $inst] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -real -index 0 $points]
  set total [llength $points]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $points $first $last]
    set middle [expr {[llength $members] / 2}]
    set south [lsort -real -decreasing -index 1 [lrange $members 0 [expr {$middle - 1}]]]
    set north [lsort -real -increasing -index 1 [lrange $members $middle end]]
    set order {}
    foreach point [concat $south $north] {
      lappend order [lindex $point 2]
    }
    lappend bands $order
  }
  return $bands
}

# The flop of the list that lies nearest the pin, by Manhattan distance.
proc scan_nearest_flop {flops pin} {
  lassign [scan_pin_center $pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach inst $flops {
    lassign [scan_inst_center $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Puts the flops between source_net and sink_pin, in the given order. The
# sink pin leaves its old net, and a tie cell or buffer that then drives
# nothing is removed with that net. A chain never ends on the first stage of
# a synchronizer, so such a flop is moved to the head of its segment.
proc scan_stitch_segment {flops source_net sink_pin root} {
  set block [ord::get_db_block]
  if {[llength $flops] == 0} {
    return
  }
  set last [lindex $flops end]
  if {[llength $flops] > 1 && [scan_is_sync_first_stage $last $root]} {
    set flops [linsert [lrange $flops 0 end-1] 0 $last]
  }

  set old_net [$sink_pin getNet]
  $sink_pin disconnect

  set net $source_net
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }
  $sink_pin connect $net

  if {$old_net ne "NULL" && $old_net ne $source_net && [llength [$old_net getBTerms]] == 0} {
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 0} {
      odb::dbNet_destroy $old_net
    } elseif {[llength $iterms] == 1} {
      set driver [[lindex $iterms 0] getInst]
      if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
      }
    }
  }
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

# The loads of the scan enable are grouped by place, one buffer a group,
# level by level until the port drives no more than fanout loads.
proc scan_buffer_tree {port fanout master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set port_net [[$block findBTerm $port] getNet]
  $port_net setDoNotTouch 0
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads $iterm
  }
  set level 0
  set buffers 0
  set created [list $port_net]
  while {[llength $loads] > $fanout} {
    set points {}
    foreach iterm $loads {
      lassign [scan_pin_center $iterm] x y
      lappend points [list $x $y $iterm]
    }
    set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
    set stripes [expr {int(ceil(sqrt($groups)))}]
    set points [lsort -real -index 0 $points]
    set total [llength $points]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set members [lrange $points [expr {$stripe * $total / $stripes}] [expr {($stripe + 1) * $total / $stripes - 1}]]
      if {$stripe % 2} {
        set members [lsort -real -decreasing -index 1 $members]
      } else {
        set members [lsort -real -increasing -index 1 $members]
      }
      set order [concat $order $members]
    }
    set next_loads {}
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $order [expr {$group * $total / $groups}] [expr {($group + 1) * $total / $groups - 1}]]
      set name "scan_en_buffer_${level}_$group"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_out"]
      set sum_x 0
      set sum_y 0
      foreach point $members {
        lassign $point x y iterm
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $members]
      $buffer setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $port_net
      lappend created $buffer $net
      lappend next_loads [$buffer findITerm A]
      incr buffers
    }
    set loads $next_loads
    incr level
  }

  # The tree is held against the placer's own buffering, which would
  # otherwise take it apart and rebuild it for timing.
  foreach object $created {
    $object setDoNotTouch 1
  }
  return $buffers
}
