# ==========================================================================
# patch_logic.sdc: clock and port delays of the ECO logic for synthesis
# ==========================================================================

create_clock -name clk -period 1.25 [get_ports {event_clk counter_clk[*]}]

set_input_delay  0.20 -clock clk [delete_from_list [all_inputs] [get_ports {event_clk counter_clk[*]}]]
set_output_delay 0.20 -clock clk [all_outputs]
