# Second timing and electrical ECO, on the first ECO's database and its own
# extraction
#
# The first ECO (5_4_eco.tcl) timed the nets that it changed on placement
# estimates: the upstream wires of its clock buffer copies read about
# 0.28 ns longer at fast once routed, and hold at the copies' registers
# failed by 0.148 ns on its extraction. It also counted antenna diodes as
# loads and put sg13g2_buf_1 fanout buffers on two nets, whose slew and
# load then broke sign-off's limits. This round reads the extraction of the
# first ECO's routes, so every net is timed on its routed wire, and repairs
# again with a setup margin that covers sign-off's maximum RC at the slow
# corner (about 0.5 ns worse than the flow's nominal extraction in the
# third route's sign-off run).
source flow/common.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_4_eco.odb
exclude_forwarded_outputs
# A buf_1 drives no net that repair makes: the two that the first ECO
# inserted broke the slew and capacitance limits.
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
source flow/lodestar/route.tcl

remove_fillers
global_route -congestion_iterations 50 -verbose

proc load_parasitics {} {
  global build_dir
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_4_eco.spef
  }
}
load_parasitics
report_figures 5_5_eco_before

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

set eco_setup_margin 0.45
set before [net_signatures]
set old_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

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
global_route -end_incremental -congestion_report_file $report_dir/5_5_eco_congestion.rpt

set_routing_layers -signal [join $router_layers -] -clock [join $router_layers -]
detailed_route -output_drc $report_dir/5_5_eco_drc.rpt -droute_end_iter 64 -verbose 1

for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $report_dir/5_5_eco_antenna_$round.rpt]
  puts "eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} break
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  detailed_route -output_drc $report_dir/5_5_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $report_dir/5_5_eco_antenna.rpt

filler_placement $filler_cells
check_placement -verbose

global_connect
check_supplies
save_stage 5_5_eco
