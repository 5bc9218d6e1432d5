# ==============================================================================
# route_hold.tcl -- two-corner hold and setup repair on routed wires
# ==============================================================================

source flow/kit.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

# ------------------------------------------------------------------------------
# Both corners
# ------------------------------------------------------------------------------

# The setup repair on extracted wires runs at SS and takes back hold delay
# that only FF needs, and a hold repair at FF alone then broke setup at SS
# on the record port. Both corners are therefore loaded here, so that every
# buffer is judged at both.
read_kit_liberty_corners {SS FF}

read_db $layout_dir/routed.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_kit_parasitics
set_kit_dont_use

# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/routed.spef
read_spef $layout_dir/routed.spef

# Setup is worst at SS and hold at FF, so the design's worst figures stand
# for the two corners.
set report $layout_dir/route_hold.rpt
report_timing_summary $report

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Sign-off read the record port's input paths of the first routed top about
# 18 ps worse than this session did, through its own extraction and its own
# choice of reference register, so setup keeps 20 ps in hand here.
set setup_margin 20
set hold_margin  $::env(LAYOUT_ROUTED_HOLD_MARGIN)

# Flat timing takes the mean clock arrival over the slices' registers too,
# and read the top's input paths up to 16 ps worse at FF than the top's own
# timing. LAYOUT_PORT_HOLD pairs input port patterns with the extra hold in
# ps that they get for this repair alone, as a negative minimum input delay,
# and the constraints are read again behind it.
set extra_ports {}
if {[info exists ::env(LAYOUT_PORT_HOLD)]} {
  foreach {pattern extra} $::env(LAYOUT_PORT_HOLD) {
    set ports [get_ports -quiet -filter "direction == input" $pattern]
    if {[llength $ports] == 0} {
      error "no input port matches $pattern"
    }
    set_input_delay {*}[at_mean_arrival clk] -min -$extra $ports
    lappend extra_ports {*}$ports
    puts "route: [llength $ports] inputs $pattern repaired with $extra ps more hold"
  }
}
layout_repair_routed $setup_margin $hold_margin $platform_dir/rcx_patterns.rules
if {[llength $extra_ports] > 0} {
  read_sdc $::env(LAYOUT_SDC)
}
set violations [layout_route_violations $layout_dir/route_hold_drc.rpt]
puts "route: $violations violations after hold repair"

write_stage $layout_dir held

# The repair leaves its own working parasitics, which price most nets only
# roughly, so the closing figures come from a full extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/held.spef
read_spef $layout_dir/held.spef

set channel [open $report a]
puts $channel "after repair"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes SS -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 >> $report

if {$violations != 0} {
  error "$violations routing violations remain after hold repair"
}
