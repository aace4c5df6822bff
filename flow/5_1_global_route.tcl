# Global route stage, with repair against the routed wire lengths
source flow/common.tcl

set ::clock_tree_built 1
load_stage $build_dir/4_2_test_hold.odb
exclude_forwarded_outputs
set_dont_use $repair_dont_use
source flow/lodestar/route.tcl

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/5_1_congestion.rpt
read_route_parasitics 5_1_global_route
report_figures 5_1_global_route_before

# Slew, capacitance, setup and hold repair against the routed clock and
# data wires. In the second route, which repaired only hold here, the
# routed nets came out up to 3x longer than placement had estimated. With
# the global route's parasitics read back as SPEF, the resizer estimates
# only the nets it changes (see route.tcl).
#
# Slew is held to the placement's limit of 1.2 ns (3_place.tcl) against the
# routed wires too. With the Liberty's 2.5 ns here, the release 1.2
# candidate kept a sg13g2_nand3_1 driving 193 fF at 2.0 ns on its worst
# path, which read -1.315 ns once extracted.
global_route -start_incremental
set_max_transition 1.2 [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -verbose
remove_buffer_chains
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

global_connect
check_supplies

estimate_parasitics -global_routing
report_figures 5_1_global_route
report_sram_paths 5_1_global_route
save_stage 5_1_global_route
