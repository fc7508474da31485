# ==========================================================================
# wfu_func.sdc: functional mode constraints of the warp formation unit
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk      -period 1111  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# No shift and no test bypass in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------------------
# Variation, drivers and loads
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macro's Liberty is a typical view only, so its delays carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load         4                                  [all_outputs]

# --------------------------------------------------------------------------
# Core clock interfaces
# --------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Rasterizer
set rast_inputs  [get_ports {rast_valid rast_data[*]}]
set rast_outputs [get_ports rast_ready]
set_input_delay  {*}$core -max 450 $rast_inputs
set_input_delay  {*}$core -min 0   $rast_inputs
set_output_delay {*}$core -max 450 $rast_outputs
set_output_delay {*}$core -min 0   $rast_outputs

# Depth unit
set dep_inputs  [get_ports {dep_retire_* dep_retest_credit dep_result_*}]
set dep_outputs [get_ports {dep_retest_valid dep_retest_data[*]}]
set_input_delay  {*}$core -max 500 $dep_inputs
set_input_delay  {*}$core -min 0   $dep_inputs
set_output_delay {*}$core -max 500 $dep_outputs
set_output_delay {*}$core -min 0   $dep_outputs

# Shader core
set warp_inputs  [get_ports warp_ready]
set warp_outputs [get_ports {warp_valid warp_data[*]}]
set_input_delay  {*}$core -max 450 $warp_inputs
set_input_delay  {*}$core -min 0   $warp_inputs
set_output_delay {*}$core -max 450 $warp_outputs
set_output_delay {*}$core -min 0   $warp_outputs

# Core reset is asserted without a clock, so it is bounded to one core cycle
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_false_path -hold                      -from [get_ports rst_n]

# --------------------------------------------------------------------------
# Ring clock interfaces
# --------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# Configuration ring
set_input_delay  {*}$ring -max 5000 [get_ports {ring_in[*]}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out[*]}]

# Ring reset is asserted without a clock, so it is bounded to one ring cycle
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold                       -from [get_ports ring_rst_n]

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------

# Held words and handshake bits of ring_sync reach the core side within one
# core cycle, ahead of the synchronized request that qualifies them
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold                      -from [get_clocks ring_clk] -to [get_clocks clk]

# Held words and handshake bits of ring_sync reach the ring side within one
# core cycle, well ahead of the synchronized request on the slower clock
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold                      -from [get_clocks clk] -to [get_clocks ring_clk]

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

# Scan ports carry nothing here, since scan_en holds every chain in capture.
# They are bounded like asynchronous ports, so that no path goes untimed
set_max_delay -ignore_clock_latency 1111 -from [get_ports {scan_in[*]}]
set_false_path -hold                      -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 1111 -to   [get_ports {scan_out[*]}]
set_false_path -hold                      -to   [get_ports {scan_out[*]}]
