# Clock tree stage
source flow/common.tcl

load_stage $build_dir/3_place.odb
set_dont_use $repair_dont_use
set_routing_layers -signal [join $router_layers -] -clock [join $router_layers -]
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/lodestar/clock.tcl

# The constraints are read again with propagated clocks once the tree
# exists, so that port paths carry its insertion delay. Repair reads the
# global route's parasitics, as the tree was balanced on them (clock.tcl).
set ::clock_tree_built 1
read_constraints $flow_mode
exclude_forwarded_outputs
read_route_parasitics 4_cts
report_figures 4_cts_before

# The gate copies load their enables (clock.tcl)
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Repair against the propagated clocks, setup first
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
remove_buffer_chains
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies

report_clock_skew > $report_dir/4_cts_skew.rpt
report_figures 4_cts
report_sram_paths 4_cts
save_stage 4_cts
