# Lodestar-MAP, test modes: shared by shift and capture
# Clock
# In test mode the clock muxes put core_clk on every tree, and the tester
# runs it at 25 MHz.
create_clock -name core_clk -period 40.000 [get_ports core_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode: the clock muxes take core_clk and the reset synchronizers are
# bypassed.
set_case_analysis 1 [get_ports test_mode]
# The tester parks the functional clock pins, which no mux passes in test
# mode.
set_case_analysis 0 [get_ports {lrx_clk trib_clk tck}]

source constraints/lodestar_electrical.sdc

# Tester
# Every other pin is driven and strobed by the tester against core_clk.
# Scan data enters on tin_data and leaves on tout_data. rst_n reaches the
# flops directly, so its recovery and removal are timed as well. scan_en
# has the same budget; the shift view holds it at 1, the capture view times
# its edges.
set tester_inputs [get_ports {tin_data[*] tin_sync tin_valid lrx_data[*] lrx_sof tms tdi rst_n scan_en}]
set tester_outputs [get_ports {tout_data[*] tout_sync tout_valid ltx_data[*] ltx_sof ltx_clk tdo}]
# The budgets count from core_clk's edge at its pin.
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 1.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min -1.0 $tester_outputs
