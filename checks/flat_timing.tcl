# ==============================================================================
# flat_timing.tcl -- flat timing of the top with routed slices
# ==============================================================================

source flow/kit.tcl
set_thread_count $::env(CHECK_THREADS)
set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set out_dir $::env(CHECK_OUT)
set slices  {u_slice0 u_slice1 u_slice2 u_slice3}

set check_inputs [dict create \
  top_netlist   $::env(CHECK_TOP_NETLIST) \
  slice_netlist $::env(CHECK_SLICE_NETLIST) \
  top_spef      $::env(CHECK_TOP_SPEF) \
  slice_spef    $::env(CHECK_SLICE_SPEF) \
  constraints   constraints/top_$mode.sdc]
dict for {role path} $check_inputs {
  if {![file readable $path] || [file size $path] == 0} {
    error "flat timing: $role $path is missing or empty"
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Liberty alone, with no LEF, links the two netlists as a hierarchy, so each
# slice instance keeps the names that its own parasitics use.
read_kit_liberty $corner
read_verilog [dict get $check_inputs slice_netlist]
read_verilog [dict get $check_inputs top_netlist]
link_design -hier cdpi_top

foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    error "flat timing: the top has no instance $slice"
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [dict get $check_inputs constraints]
set_propagated_clock [all_clocks]

# The top constraints derate only the memories that the top holds. The
# slice's own typical-only memories get the same 10% as in its constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef [dict get $check_inputs top_spef]
foreach slice $slices {
  read_spef -path $slice [dict get $check_inputs slice_spef]
}

# A missing or foreign SPEF leaves thousands of loaded drivers bare. Outputs
# that drive nothing have no parasitics anyway, and the top's SPEF misses a
# few port nets that the netlist writes as assigns (one at present), so up to
# 10 loaded drivers may go without.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach name [split $annotation \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare [string trim $name]
  }
}
puts "flat timing: [llength $bare] loaded drivers without parasitics: [lrange $bare 0 9]"
if {[llength $bare] > 10} {
  error "flat timing: parasitics missing on [llength $bare] loaded drivers"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report $out_dir/${corner}_$mode.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Slack in ps, as the constraints give time in ps
set figures [list \
  [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
  [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]
set figures [lmap value $figures {format %.1f [sta::time_sta_ui $value]}]

set summary [open $out_dir/${corner}_$mode.txt w]
puts $summary [format "%-3s %-6s %10s %12s %10s %12s" $corner $mode {*}$figures]
close $summary

report_checks -path_delay max -group_path_count 3 -format end > $out_dir/${corner}_$mode.worst
report_checks -path_delay min -group_path_count 3 -format end >> $out_dir/${corner}_$mode.worst
