# ==============================================================================
# top_shift.sdc -- engine top level, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

# Every scan flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram views are typical only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

if {![info exists sdc_for_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load -pin_load 5  [get_ports {pl_ready reg_ack reg_rdata* scan_out*}]
set_load -pin_load 15 [get_ports {rec_valid rec_data*}]

source /opt/signoff/sdc.tcl
set core     [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# ------------------------------------------------------------------------------
# Core ports (clk)
# ------------------------------------------------------------------------------

set core_inputs [get_ports {rst_n pl_valid pl_data* pl_flow* pl_sof pl_eof pl_new pl_bytes* rec_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set core_outputs [get_ports {pl_ready* rec_valid rec_data*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ------------------------------------------------------------------------------
# Register ports (reg_clk)
# ------------------------------------------------------------------------------

set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[8]}]
set_input_delay  {*}$register -max 4000 $register_inputs
set_input_delay  {*}$register -min 0    $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[8]}]
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Register port crossings
# ------------------------------------------------------------------------------

# Every path between reg_clk and clk passes through the register block. Each
# is bounded to one core period, which keeps the skew between a level and the
# word that it qualifies well inside the synchronizer's two cycles, and has no
# hold check because the two clocks have no fixed phase.

# Request level into the core synchronizer
set_max_delay 909 -ignore_clock_latency -from [get_cells {u_regblock.u_port.req_level*}] -to [get_cells {u_regblock.u_req_sync.meta*}]
set_false_path -hold -from [get_cells {u_regblock.u_port.req_level*}] -to [get_cells {u_regblock.u_req_sync.meta*}]

# Held request fields, copied by the core once the request level is seen
set_max_delay 909 -ignore_clock_latency -from [get_cells {u_regblock.u_port.held_*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_regblock.u_port.held_*}] -to [get_clocks clk]

# Acknowledge and core-idle levels into the register-side synchronizers
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_regblock.u_port.u_ack_sync.meta* u_regblock.u_port.u_idle_sync.meta*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_regblock.u_port.u_ack_sync.meta* u_regblock.u_port.u_idle_sync.meta*}]

# Read data, held by the core until the acknowledge has crossed
set_max_delay 909 -ignore_clock_latency -from [get_cells {u_regblock.read_data*}] -to [get_cells {u_regblock.u_port.reg_rdata*}]
set_false_path -hold -from [get_cells {u_regblock.read_data*}] -to [get_cells {u_regblock.u_port.reg_rdata*}]
