# ==============================================================================
# slice_shift.sdc -- slice partition, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_128x64}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

if {![info exists sdc_for_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load -pin_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk]
set outside 4000

set inputs [get_ports {rst_n scan_in* in_valid in_data* in_sof in_eof in_new in_bytes* in_flow* in_ctx* in_done
                       ctx_credit rec_credit cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0        $inputs

set outputs [all_outputs]
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0        $outputs
