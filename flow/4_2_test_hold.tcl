# Clock tree stage, hold repair in test mode
source flow/common.tcl

# In test mode core_clk reaches every flop through four trees, so paths
# between the trees, which are asynchronous crossings in functional mode,
# get a hold check. The test constraints leave scan_en free, so shift and
# capture paths are repaired together.
set ::clock_tree_built 1
set flow_mode test
load_stage $build_dir/4_cts.odb
set_dont_use $repair_dont_use
source flow/lodestar/route.tcl

# Parasitics from a global route, as at the tree stage
global_route -congestion_iterations 50
read_route_parasitics 4_2_test_hold
report_figures 4_2_test_hold_before
repair_timing -hold -hold_margin $test_hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies

report_figures 4_2_test_hold
save_stage 4_2_test_hold
