# ==============================================================================
# layout_hooks.tcl -- laypnr commands that OpenROAD lacks
# ==============================================================================

# The layout stages call these procs where laypnr offers more than
# OpenROAD's own commands. Another router needs its own copy of this file.

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# laypnr spends skew on timing unless -max_skew bounds it, and may build
# with inverters, which would flip the leaves that the memories hang on.
proc layout_clock_tree {buffers root skew} {
  clock_tree_synthesis \
    -buf_list $buffers \
    -root_buf $root \
    -max_skew $skew \
    -no_inverters
}

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Repairs setup and hold on extracted wires, reroutes what it changes and
# takes back a round that made things worse.
proc layout_repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# The same for hold alone, at a corner where setup has plenty in hand
proc layout_repair_routed_hold {hold_margin rules} {
  repair_routed_timing \
    -hold_margin $hold_margin \
    -skip_design \
    -extract_args [list -ext_model_file $rules]
}

# ------------------------------------------------------------------------------
# Router violations
# ------------------------------------------------------------------------------

# The router's checker counts what is left on the routed design.
proc layout_route_violations {report} {
  detailed_route -check_only -output_drc $report
  set channel [open $report]
  set violations [regexp -all -line {violation type} [read $channel]]
  close $channel
  return $violations
}
