# ==========================================================================
# wfu_shift.sdc: scan shift mode constraints of the warp formation unit
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Every chain shifts, and the reset synchronizers pass their pins through
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Core chains 0 to 15
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 5000 [get_ports $core_scan_inputs]
set_input_delay  {*}$core -min 0    [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0    [get_ports $core_scan_outputs]

# Rasterizer, depth unit and shader core ports carry nothing here, since
# every register loads its scan input. They keep half a shift cycle against
# the core clock, like the scan ports, so that every path stays timed
set core_inputs  [get_ports {rast_valid rast_data[*] dep_retire_* dep_retest_credit dep_result_* warp_ready}]
set core_outputs [get_ports {rast_ready dep_retest_valid dep_retest_data[*] warp_valid warp_data[*]}]
set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# Core reset is asserted without a clock and passes the synchronizer here
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold                       -from [get_ports rst_n]

# --------------------------------------------------------------------------
# Ring clock interfaces
# --------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# Ring chain 16
set_input_delay  {*}$ring -max 5000 [get_ports {scan_in[16]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[16]}]

# Configuration ring
set_input_delay  {*}$ring -max 5000 [get_ports {ring_in[*]}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out[*]}]

# Ring reset is asserted without a clock and passes the synchronizer here
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold                       -from [get_ports ring_rst_n]

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------

# Held words and handshake bits of ring_sync keep their functional bound of
# one core cycle, ahead of the synchronized request that qualifies them
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold                      -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold                      -from [get_clocks clk] -to [get_clocks ring_clk]
