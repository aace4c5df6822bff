# Third timing and electrical ECO, on the second ECO's database and its own
# extraction (a trial stage: the final stage reads it only when ROUTED
# names it)
#
# The whole sign-off run on the second ECO still found, at the slow corner
# with maximum RC: setup -0.320 ns at 11 endpoints, where the flow's nominal
# extraction read +0.144 ns; slew over the limit at an o21ai_1 that drives
# 185 um of wire to a repeater (3.38 ns against 2.51), at a nor2_1 that
# drives a clock gate's enable 230 um away, and at SRAM mask and enable
# inputs; and capacitance over the limit at a buf_1 fanout buffer with
# loads 400 um apart and at 2P SRAM data outputs (77 fF against 64). The
# flow saw some of these under its limits, or saw them and left them:
# repair_design cannot size an SRAM or an o21ai_1 up. This round repairs
# with slew and capacitance margins of 15%, for sign-off's maximum RC,
# puts a buffer beside each driver whose pin still breaks a limit, and
# repairs setup with a margin of 0.8 ns: sign-off read setup 0.46 ns worse
# than the flow's extraction, and the second round lost 0.32 ns of its
# repaired slack between placement estimates and routed wires.
source flow/common.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_5_eco.odb
exclude_forwarded_outputs
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
source flow/lodestar/route.tcl

remove_fillers
global_route -congestion_iterations 50 -verbose

proc load_parasitics {} {
  global build_dir
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_5_eco.spef
  }
}
load_parasitics
report_figures 5_6_eco_before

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

# Pins over the slew or capacitance limit at the slow corner, other than
# the pads' own pins, whose limits sign-off replaces with the board's.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {![string match pad_* $pin] && $pin ni $pins} { lappend pins $pin }
    }
  }
  return $pins
}

# A buffer beside the driver of each violating pin's net takes over all of
# the net's loads, so that the driver sees one short stub.
proc buffer_violating_drivers {} {
  set done {}
  set count 0
  foreach pin [electrical_violators] {
    set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {$name in $done} continue
    lappend done $name
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set iterm [sta::sta_to_db_pin $driver]
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [$box yMin]]
    if {[[$inst getMaster] isBlock]} {
      # An SRAM's pins lie along one long edge, so the buffer goes 5 um
      # beyond that edge at the pin, not under the middle of the SRAM.
      set pin_box [$iterm getBBox]
      set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
        set y [expr {[um [$box yMin]] - 5.0}]
      } else {
        set y [expr {[um [$box yMax]] + 5.0}]
      }
    }
    puts "eco: buffer beside [get_full_name $driver] for $pin"
    # Without -buffer_name the command crashed in odb's name maker.
    incr count
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
      -buffer_name eco_drive_$count -net_name eco_drive_net_$count
  }
  puts "eco: $count buffers beside drivers"
}

set eco_setup_margin 0.8
set before [net_signatures]
set old_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15 -verbose
buffer_violating_drivers
load_parasitics
repair_design -slew_margin 15 -cap_margin 15 -verbose
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
puts "eco: pins still over a limit at slow: [llength [electrical_violators]]"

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
global_route -end_incremental -congestion_report_file $report_dir/5_6_eco_congestion.rpt

set_routing_layers -signal [join $router_layers -] -clock [join $router_layers -]
detailed_route -output_drc $report_dir/5_6_eco_drc.rpt -droute_end_iter 64 -verbose 1

for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $report_dir/5_6_eco_antenna_$round.rpt]
  puts "eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} break
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  detailed_route -output_drc $report_dir/5_6_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $report_dir/5_6_eco_antenna.rpt

filler_placement $filler_cells
check_placement -verbose

global_connect
check_supplies
save_stage 5_6_eco
