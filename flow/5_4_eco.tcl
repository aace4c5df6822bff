# Timing, electrical and antenna ECO on the routed database
source flow/common.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_3_route.odb
exclude_forwarded_outputs
set_dont_use $dont_use_cells
source flow/lodestar/route.tcl

# The resizer marks the nets it changes in the session's global route, so
# the routed database is routed globally again first: with no global route
# in the session the repair crashed in the router (addDirtyNet), and with
# one started only incrementally it stopped on EST-0104. Fillers are taken
# out so that new and resized cells find room.
remove_fillers
global_route -congestion_iterations 50 -verbose

# Parasitics: the routed nets from the extraction of the routed database,
# which runs in a session of its own (extract.tcl); nets that the repair
# changes are estimated from placement. The flow extracts with the kit's
# nominal rules, while sign-off times the slow corner with maximum RC, about
# 11% above, so setup is repaired with a margin.
proc load_parasitics {} {
  global build_dir
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_route.spef
  }
}
load_parasitics
report_figures 5_4_eco_before

# Clock leaf nets whose far clock pins see slow edges get copies of their
# leaf buffer (clock_split.tcl). Sign-off's limit is 150 ps at typical;
# the slow corner, read here, is slower, and the split nets are timed on
# placement estimates until they are routed, so the limit here is 130 ps.
source flow/lodestar/clock_split.tcl

# Pins and places of every net before the repair
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set eco_setup_margin 0.15
set before [net_signatures]
set old_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
split_slow_clock_nets 0.130 60 8
# The resizer refuses to start while the estimator holds nets changed
# outside it (EST-0104), so the parasitics are loaded again: the split nets
# from placement, the rest from the extraction. The old leaf nets keep
# their routed wire there until they are routed again, which overstates
# their load.
load_parasitics
repair_design -verbose
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of the nets whose pins, cells or places changed are taken out and
# routed again.
set rerouted 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $old_cells]}] cells added, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/5_4_eco_congestion.rpt

set_routing_layers -signal [join $router_layers -] -clock [join $router_layers -]
detailed_route -output_drc $report_dir/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas on the detailed routes: the route preparation cleared them at
# global route, and the second route still had 44 nets over the ratio after
# detailed route. Each round places diodes and routes again.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $report_dir/5_4_eco_antenna_$round.rpt]
  puts "eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} break
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  detailed_route -output_drc $report_dir/5_4_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $report_dir/5_4_eco_antenna.rpt

filler_placement $filler_cells
check_placement -verbose

global_connect
check_supplies
save_stage 5_4_eco
