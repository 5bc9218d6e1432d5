# ==============================================================================
# clock_report.tcl -- clock arrival, SLVT share and outline of one level
# ==============================================================================

source flow/kit.tcl
set_thread_count $::env(CHECK_THREADS)
set level  $::env(CHECK_LEVEL)
set out    $::env(CHECK_OUT)

set period_ps        909.0
set skew_limit_ps    [expr {min(0.05 * $period_ps, 30.0)}]
set slvt_limit_pct   32.0
set utilization_pct  46.0
set utilization_band 2.0
set channel_limit_um 12.0

set check_inputs [dict create database $::env(CHECK_DATABASE) parasitics $::env(CHECK_SPEF) \
  constraints constraints/${level}_func.sdc]
if {$level eq "top"} {
  dict set check_inputs block_view $::env(CHECK_BLOCK_LIB)
  dict set check_inputs block_reset $::env(CHECK_BLOCK_RESET)
}
dict for {role path} $check_inputs {
  if {![file readable $path] || [file size $path] == 0} {
    error "clock report: $role $path is missing or empty"
  }
}

set rows {}
proc row {item value limit verdict} {
  global rows level
  lappend rows [format "%-6s %-44s %-24s %-12s %s" $level $item $value $limit $verdict]
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_kit_liberty SS
if {$level eq "top"} {
  read_liberty [dict get $check_inputs block_view]
}
read_db [dict get $check_inputs database]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc [dict get $check_inputs constraints]
set_propagated_clock [all_clocks]
read_spef [dict get $check_inputs parasitics]

# ------------------------------------------------------------------------------
# Clock arrival at the registers
# ------------------------------------------------------------------------------

# Arrival is taken midway between early and late, at the rising edge, as the
# port budgets count it. Macros and clock gates are no sinks of the tree.
proc arrival_ps {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc is_flop {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
    return 0
  }
  return [regexp {^(SDFH|DFF)} [get_property $cell ref_name]]
}

set arrivals [dict create]
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {![is_flop $pin]} {
    continue
  }
  set time [arrival_ps $pin]
  if {$time ne ""} {
    dict set arrivals [get_full_name $pin] $time
  }
}
if {[dict size $arrivals] == 0} {
  error "clock report: no register of clk has a clock arrival"
}
set times [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
row "clk insertion delay, min/mean/max (ps)" [format "%.1f/%.1f/%.1f" $earliest $mean $latest] -- info
row "clk skew over [dict size $arrivals] registers (ps)" [format "%.1f" [expr {$latest - $earliest}]] -- info

# Registers on port paths, found from the data ports through the timer's arcs
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] \
  {^(scan_en|rst_n|reg_rst_n)$}]
set port_clock_pins {}
foreach pin [get_fanout -from [get_ports $data_inputs] -endpoints_only] {
  if {[get_property $pin direction] eq "input" && [is_flop $pin]} {
    lappend port_clock_pins [get_full_name [get_cells -of_objects $pin]]/CLK
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[is_flop $pin]} {
    lappend port_clock_pins [get_full_name $pin]
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]

set worst_gap 0.0
set worst_pin ""
set counted 0
foreach pin $port_clock_pins {
  if {![dict exists $arrivals $pin]} {
    continue
  }
  incr counted
  set gap [expr {abs([dict get $arrivals $pin] - $mean)}]
  if {$gap > $worst_gap} {
    set worst_gap $gap
    set worst_pin $pin
  }
}
if {$counted == 0} {
  error "clock report: no register on a port path of clk"
}
row "$counted port registers, worst off the mean (ps)" [format "%.1f" $worst_gap] \
  [format "<= %.1f" $skew_limit_ps] [expr {$worst_gap <= $skew_limit_ps ? "pass" : "FAIL"}]
if {$worst_pin ne ""} {
  row "  worst at $worst_pin" [format "%.1f" [dict get $arrivals $worst_pin]] -- info
}

# ------------------------------------------------------------------------------
# Threshold voltage share
# ------------------------------------------------------------------------------

# Fill and tap cells are left out of the count, because they follow the
# row area and not the logic.
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {$name eq "cdpi_slice"} {
      lappend blocks $inst
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
}
set logic [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $logic}]
row "SLVT share of $logic cells (%)" [format "%.1f" $share] [format "<= %.0f" $slvt_limit_pct] \
  [expr {$share <= $slvt_limit_pct ? "pass" : "FAIL"}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core, as the floorplan
# check does, with the same band around the target.
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
if {$level eq "slice"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  row "partition utilization (%)" [format "%.1f" $utilization] \
    [format "%.0f +- %.0f" $utilization_pct $utilization_band] \
    [expr {abs($utilization - $utilization_pct) <= $utilization_band ? "pass" : "FAIL"}]
}

if {$level eq "top"} {
  set boxes [lsort -real -index 0 [lmap inst $blocks {
    set box [$inst getBBox]
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  }]]
  set gaps {}
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    lappend gaps [expr {[lindex $east 0] - [lindex $west 1]}]
  }
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0.0}]
  set narrowest [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : 0.0}]
  set fits [expr {[llength $blocks] == 4 && $narrowest > 0.0 && $widest <= $channel_limit_um}]
  row "channels between [llength $blocks] slices (um)" [join [lmap gap $gaps {format %.2f $gap}] ", "] \
    [format "<= %.0f" $channel_limit_um] [expr {$fits ? "pass" : "FAIL"}]
}

# ------------------------------------------------------------------------------
# Reset arrival at the slices
# ------------------------------------------------------------------------------

# rst_n reaches the slice's registers unregistered, so the slice is timed
# with rst_n at its own budget after the mean arrival. The slice session
# writes that budget and its worst slack from rst_n; the top session reads
# its slack at each slice's rst_n pin through the slice's view. The
# difference moves the budget to the arrival that the top gives.
proc worst_slack_ps {paths} {
  if {[llength $paths] == 0} {
    error "clock report: no timed path for the reset arrival"
  }
  return [get_property [lindex $paths 0] slack]
}

if {$level eq "slice"} {
  if {![info exists ::reset_outside]} {
    error "clock report: the slice constraints set no reset_outside"
  }
  set slack [worst_slack_ps [find_timing_paths -from [get_ports rst_n] -path_delay max]]
  row "rst_n budget / worst slack from it (ps)" [format "%.1f / %.1f" $::reset_outside $slack] -- info
  set channel [open $out.reset w]
  puts $channel [format "%.3f %.3f" $::reset_outside $slack]
  close $channel
} else {
  set channel [open [dict get $check_inputs block_reset]]
  lassign [read $channel] budget slice_slack
  close $channel
  if {![string is double -strict $budget] || ![string is double -strict $slice_slack]} {
    error "clock report: [dict get $check_inputs block_reset] holds no budget and slack"
  }
  foreach inst $blocks {
    set name [$inst getName]
    set top_slack [worst_slack_ps [find_timing_paths -to [get_pins $name/rst_n] -path_delay max]]
    set arrival [expr {($budget + $slice_slack - $top_slack) / $period_ps}]
    set limit [expr {$budget / $period_ps}]
    row "rst_n at $name after the mean (periods)" [format "%.3f" $arrival] [format "<= %.3f" $limit] \
      [expr {$arrival <= $limit ? "pass" : "FAIL"}]
  }
}

set channel [open $out w]
puts $channel [join $rows \n]
close $channel
