# ==============================================================================
# port_slack.tcl -- worst slack of each port group of the routed top
# ==============================================================================

source flow/kit.tcl
set corner $::env(PORT_CORNER)
read_kit_liberty $corner
read_liberty build/slice/final/cdpi_slice_$corner.lib
read_db build/top/layout/final.odb
set ::clock_tree_built 1
read_sdc constraints/top_func.sdc
set_propagated_clock [all_clocks]
read_kit_parasitics
read_spef build/top/layout/final_$corner.spef
# Port groups of the integration notes, section 7.1
set groups {
  payload {pl_valid pl_data* pl_flow* pl_sof pl_eof pl_new pl_bytes*} in
  pl_ready {pl_ready*} out
  rec_ready {rec_ready} in
  records {rec_valid rec_data*} out
  rst_n {rst_n} in
  scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} in
  scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} out
  register_in {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[8]} in
  register_out {reg_ack reg_rdata* scan_out[8]} out
}
foreach {name pattern dir} $groups {
  set ports [get_ports $pattern]
  foreach delay {max min} {
    if {$dir eq "in"} {
      set paths [find_timing_paths -from $ports -path_delay $delay]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay]
    }
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts "PORT $corner $name $delay $slack"
  }
}
