# ==============================================================================
# slice_func.sdc -- slice partition, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set period 909
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan is off in this mode, so the shift paths through the scan flops are not
# timed against the 1.1 GHz clock.
set_case_analysis 0 [get_ports scan_en]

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

# Every output drives a top wire of up to a slice width into the corridor
# register above it, about 15 fF, so the slice sizes its port drivers for it.
set_load -pin_load 15 [all_outputs]

# ------------------------------------------------------------------------------
# Corridor ports
# ------------------------------------------------------------------------------

# Every slice port but rst_n is registered on both sides of the boundary. The
# corridor register and its wire take 40% of the period, the slice the rest.
source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk]
set outside [expr {0.4 * $period}]

set inputs [get_ports {scan_in* in_valid in_data* in_sof in_eof in_new in_bytes* in_flow* in_ctx* in_done
                       ctx_credit rec_credit cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0        $inputs

# rst_n runs from the top's reset tree straight to every resettable register.
# The routed top delivers it to the latest slice about 0.51 of a period after
# the mean arrival, so the slice is given 0.52.
set reset_outside [expr {0.52 * $period}]
set_input_delay {*}$core -max $reset_outside [get_ports rst_n]
set_input_delay {*}$core -min 0              [get_ports rst_n]

set outputs [all_outputs]
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0        $outputs
