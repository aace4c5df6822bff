# Route preparation: test-mode hold repair, antenna diodes and fillers
source flow/common.tcl

set ::clock_tree_built 1
set flow_mode test
load_stage $build_dir/5_1_global_route.odb
set_dont_use $repair_dont_use
source flow/lodestar/route.tcl

# The routes are not kept in the database, so they are made again.
global_route -congestion_iterations 50 -verbose
read_route_parasitics 5_2_route_prep
report_figures 5_2_route_prep_before

# Hold in test mode
global_route -start_incremental
repair_timing -hold -hold_margin $test_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# Antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Fillers go in before detailed routing, so the router sees them.
filler_placement $filler_cells
check_placement -verbose

global_connect
check_supplies

estimate_parasitics -global_routing
report_figures 5_2_route_prep
save_stage 5_2_route_prep
