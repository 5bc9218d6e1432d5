# ==============================================================================
# clock_tree.tcl -- macro clock pins, bare clocks and tree reports
# ==============================================================================

set clock_macro_pin_names {clk rclk wclk}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc clock_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The clock pins of the memories are taken off their nets before the tree is
# built and joined to leaves of the register tree afterwards. Built with them,
# the tree puts every memory on a branch of its own that arrives far earlier
# than the registers around it, and hold repair then pays for the gap.
proc clock_detach_macros {masters} {
  global clock_macro_pin_names
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $clock_macro_pin_names && [$iterm getNet] ne "NULL"} {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_is_buffer {inst} {
  return [regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]
}

proc clock_is_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![regexp {^ICG} [$master getName]]
                && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Nets below the given net, through tree buffers only, that drive register
# clock pins. Clock gates end the walk, because their output is another clock.
proc clock_leaves {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[clock_is_register_pin $iterm]} {
          incr registers
        } elseif {[clock_is_buffer $inst]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      if {$registers > 0} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return NULL
}

# The leaf whose driver lies nearest the pin
proc clock_nearest_leaf {root point} {
  set best $root
  set best_distance -1
  foreach leaf [clock_leaves $root] {
    set driver [clock_net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    set distance [clock_distance $point [clock_point $driver]]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# The leaf that clocks the most registers whose names match the pattern
proc clock_leaf_of {root pattern} {
  set best NULL
  set best_count 0
  foreach leaf [clock_leaves $root] {
    set count 0
    foreach iterm [$leaf getITerms] {
      if {[clock_is_register_pin $iterm] && [string match $pattern [[$iterm getInst] getName]]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $leaf
      set best_count $count
    }
  }
  return $best
}

# The net one level above a leaf, which feeds its leaf buffer
proc clock_parent {leaf} {
  set driver [clock_net_driver $leaf]
  if {$driver eq "NULL" || [string match "*dbBTerm*" $driver] || ![clock_is_buffer [$driver getInst]]} {
    return $leaf
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return $leaf
  }
  return [$input getNet]
}

# A group of memory clock pins gets one buffer of its own, placed at their
# centre and fed from the net above the given leaf. Each pin loads 25 fF, so
# put straight on a leaf a memory would arrive up to 100 ps after the
# registers of that leaf. One buffer level in its place keeps it level with
# them.
proc clock_attach_group {iterms leaf buffer_cell name} {
  set parent [clock_parent $leaf]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach iterm $iterms {
    $iterm connect $parent
    lassign [clock_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [clock_pin_name $iterm]
  }
  set count [llength $iterms]
  set location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] -location $location \
    -buffer_name $name -net_name ${name}_net
  puts "clock: [join $pins {, }] hang on $name below [$parent getName]"
}

# Every other memory takes the leaf nearest its clock pin
proc clock_attach_nearest {detached buffer_cell} {
  set groups [dict create]
  foreach entry $detached {
    lassign $entry iterm root
    dict lappend groups [[$iterm getInst] getName] $entry
  }
  set index 0
  dict for {inst_name entries} $groups {
    set iterms [lmap entry $entries {lindex $entry 0}]
    set root [lindex $entries 0 1]
    set leaf [clock_nearest_leaf $root [clock_point [lindex $iterms 0]]]
    clock_attach_group $iterms $leaf $buffer_cell clock_macro_$index
    incr index
  }
}

# ------------------------------------------------------------------------------
# Bare clocks
# ------------------------------------------------------------------------------

# The tree builder may leave a clock of ten sinks or fewer driven straight
# from its port or clock gate, and sign-off takes that for a missing tree.
# Every such net gets one buffer of its own.
proc clock_buffer_bare {ports buffer_cell} {
  set block [ord::get_db_block]
  set roots {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend roots [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend roots $net
      }
    }
  }
  set added 0
  foreach net $roots {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ([clock_is_register_pin $iterm]
          || [[$iterm getMTerm] getName] in $::clock_macro_pin_names)} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      set name "clock_bare_$added"
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name $name -net_name ${name}_net
      puts "clock: [$net getName] drove $sinks sinks bare and gets a buffer"
      incr added
    }
  }
  return $added
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc clock_report_pins {path pins} {
  foreach pin $pins {
    set channel [open $path a]
    puts $channel "arrival at $pin"
    close $channel
    report_arrival -digits 1 [get_pins $pin] >> $path
  }
}
