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

# The gate copies load their enables and share their scan enable nets
# (clock.tcl). repair_design leaves a net with a constant on it alone, so
# the case analysis of scan_en and test_mode is lifted while it runs, as at
# placement, and slew is held to the placement's limit (3_place.tcl).
set_max_transition 1.2 [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
