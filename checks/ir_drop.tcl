# ==============================================================================
# ir_drop.tcl -- static IR drop of one level against its share
# ==============================================================================

source flow/kit.tcl
set_thread_count $::env(CHECK_THREADS)
set level  $::env(CHECK_LEVEL)
set out    $::env(CHECK_OUT)

set supply_v     0.70
set activity     0.1
set share_pct    [dict get {slice 0.5 top 2.5} $level]
set macro_mw     [dict create fakeram7_128x64 1.5 fakeregfile_128x64 1.5 fakeram_256x64 2.5 fakeram7_2048x39 4.0]

# The top's M7 straps cross the slice's M6 at this pitch, and the bumps sit on
# a flip-chip grid with supply and ground alternating along the strip.
set join_pitch_um  10.8
set bump_pitch_um  140.0
set bump_size_um   70.0

set check_inputs [dict create database $::env(CHECK_DATABASE)]
if {$level eq "top"} {
  dict set check_inputs slice_power $::env(CHECK_SLICE_POWER)
}
dict for {role path} $check_inputs {
  if {![file readable $path] || [file size $path] == 0} {
    error "IR drop: $role $path is missing or empty"
  }
}

set notes {}
proc note {text} {
  global notes
  lappend notes "assumed: $text"
}

# ------------------------------------------------------------------------------
# Design and power
# ------------------------------------------------------------------------------

# Static drop is taken at the typical corner, 0.7 V, where the kit's power
# views are nominal.
read_kit_liberty TT
read_db [dict get $check_inputs database]
read_kit_parasitics
note "M8 and M9 at the resistance that the layout scripts give them, because the kit's LEF has none"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

create_clock -name clk -period 909 [get_ports clk]
if {[get_ports -quiet reg_clk] ne ""} {
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_power_activity -global -activity $activity
note "cell power at TT, 0.7 V, with every net switching at $activity of clk cycles (no workload activity)"

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_v : 0.0}]
}

# The timer's power comes in groups of four figures, with the total first and
# the macros fifth. The macros' own figures are replaced by the fixed ones.
set groups [sta::design_power [sta::cmd_scene]]
set cell_w [expr {[lindex $groups 3] - [lindex $groups 19]}]
set macro_w 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set power [expr {[dict get $macro_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macro_w [expr {$macro_w + $power}]
    incr macro_count
  }
}
note [format "%d memories at 1.5 mW a 128x64, 2.5 mW a 256x64 and 4 mW a 2048x39 (%.1f mW)" \
  $macro_count [expr {$macro_w * 1e3}]]

set slice_w 0.0
if {$level eq "top"} {
  set channel [open [dict get $check_inputs slice_power]]
  set slice_w [string trim [read $channel]]
  close $channel
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cdpi_slice"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $slice_w
      incr slices
    }
  }
  note [format "%d slices at %.1f mW each, drawn at their own supply pins" $slices [expr {$slice_w * 1e3}]]
}
set total_w [expr {$cell_w + $macro_w + ($level eq "top" ? 4 * $slice_w : 0.0)}]

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

proc strap_rows {net_name layer_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name && [$wire getDX] > [$wire getDY]} {
        lappend rows [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $rows]
}

set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# A slice is fed where the top's M7 straps cross its M6 straps. The top is
# fed by its bumps, each across its own width on M9, and never by all the
# straps at once.
set sources [dict create VDD {} VSS {}]
if {$level eq "slice"} {
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply_v : 0.0}]
    foreach y [strap_rows $net M6] {
      for {set x [expr {$die_x0 + $join_pitch_um / 2}]} {$x < $die_x1} {set x [expr {$x + $join_pitch_um}]} {
        dict lappend sources $net [format "%.3f, %.3f, 1, %.3f" $x $y $volts]
      }
    }
  }
  note [format "slice fed at every M6 strap under a top M7 strap, %.1f um apart" $join_pitch_um]
} else {
  set y [expr {($die_y0 + $die_y1) / 2}]
  set index 0
  for {set x [expr {$die_x0 + $bump_pitch_um / 2}]} {$x + $bump_size_um / 2 <= $die_x1} {set x [expr {$x + $bump_pitch_um}]} {
    set net [expr {$index % 2 ? "VSS" : "VDD"}]
    set volts [expr {$net eq "VDD" ? $supply_v : 0.0}]
    dict lappend sources $net [format "%.3f, %.3f, %.0f, %.3f" $x $y $bump_size_um $volts]
    incr index
  }
  note [format "one row of bumps along the middle of the strip, %.0f um pitch, %.0f um wide, supply and ground alternating" \
    $bump_pitch_um $bump_size_um]
}

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

set rows {}
foreach net {VDD VSS} {
  if {[llength [dict get $sources $net]] == 0} {
    error "IR drop: no feed point found for $net"
  }
  set vsrc $out.$net.vsrc
  set channel [open $vsrc w]
  puts $channel [join [dict get $sources $net] \n]
  close $channel

  set voltages $out.$net.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

  set channel [open $voltages]
  gets $channel
  set worst 0.0
  set count 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply_v - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr count
  }
  close $channel
  if {$count == 0} {
    error "IR drop: no node voltage of $net was written"
  }
  set percent [expr {100.0 * $worst / $supply_v}]
  lappend rows [format "%-6s %-4s %4d feeds  worst drop %6.2f mV  %5.2f%%  share %.1f%%  %s" $level $net \
    [llength [dict get $sources $net]] [expr {$worst * 1e3}] $percent $share_pct \
    [expr {$percent <= $share_pct ? "pass" : "FAIL"}]]
}

set channel [open $out w]
puts $channel [join $notes \n]
puts $channel [format "%-6s power %.2f mW: cells %.2f, memories %.2f, slices %.2f" $level [expr {$total_w * 1e3}] \
  [expr {$cell_w * 1e3}] [expr {$macro_w * 1e3}] [expr {($level eq "top" ? 4 * $slice_w : 0.0) * 1e3}]]
puts $channel [join $rows \n]
close $channel

if {$level eq "slice"} {
  set channel [open $out.power w]
  puts $channel [format "%.6g" $total_w]
  close $channel
}
