# ==============================================================================
# write_constraints.tcl -- resolved constraints of one level, mode and corner
# ==============================================================================

source flow/kit.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)
set corner     $::env(LAYOUT_CORNER)

# One corner a session, at the top with the slice view of the same corner
read_kit_liberty $corner
if {[info exists ::env(LAYOUT_BLOCK_VIEWS)]} {
  read_liberty $::env(LAYOUT_BLOCK_VIEWS)/cdpi_slice_$corner.lib
}
read_db $layout_dir/final.odb

# The port budgets count from the register nearest the mean clock arrival,
# which differs between corners. Written out, they name that register's
# clock pin, so each file holds for its own corner and no longer needs the
# procedure that picked it.
set ::clock_tree_built 1
read_spef $layout_dir/final_$corner.spef
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(LAYOUT_SDC_OUT)]} {
  write_sdc $::env(LAYOUT_SDC_OUT)
}

# ------------------------------------------------------------------------------
# Worst slacks
# ------------------------------------------------------------------------------

proc worst_path_slack {side args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return none
  }
  format %.3f [sta::time_sta_ui [$path slack]]
}

# The port paths are listed apart, because the worst slack of the level is
# often inside it and would hide a change of the port budgets.
set slacks [list \
  setup        [format %.3f [worst_slack -max]] \
  hold         [format %.3f [worst_slack -min]] \
  input_setup  [worst_path_slack max -from [all_inputs -no_clocks]] \
  input_hold   [worst_path_slack min -from [all_inputs -no_clocks]] \
  output_setup [worst_path_slack max -to [all_outputs]] \
  output_hold  [worst_path_slack min -to [all_outputs]]]

set channel [open $::env(LAYOUT_SLACK_OUT) w]
puts $channel $slacks
close $channel

# ------------------------------------------------------------------------------
# Read back
# ------------------------------------------------------------------------------

# A written file, read back, must give the slacks of the project's own
# constraints at the same corner to 0.01 ps.
if {[info exists ::env(LAYOUT_SLACK_REFERENCE)]} {
  set channel [open $::env(LAYOUT_SLACK_REFERENCE)]
  set reference [read -nonewline $channel]
  close $channel
  set differences {}
  dict for {name expected} $reference {
    set measured [dict get $slacks $name]
    if {$measured eq $expected} {
      continue
    }
    if {$measured eq "none" || $expected eq "none" || abs($measured - $expected) > 0.01} {
      lappend differences "$name $measured ps against $expected ps"
    }
  }
  if {[llength $differences]} {
    error "[file tail $::env(LAYOUT_SDC)] at $corner differs from the project's constraints: [join $differences {, }]"
  }
}
