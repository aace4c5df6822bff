# Timing, electrical and antenna ECO on a routed database (ECO_ROUND,
# ECO_MODE)
#
# Each round runs twice, because a session holds one mode's constraints:
# in func, slew, capacitance, setup and hold repair in passes, each timed
# again on a global route of its changes (ECO_PASSES, 5 at most), with the
# changed nets' wires taken out (5_4_eco_func.odb); in test, hold repair
# of the shift and capture paths, then the incremental route, antenna
# rounds and fillers (5_4_eco.odb). Both read the extraction of the
# round's routed input, scaled to each corner as sign-off scales it. Round
# 5_4 starts from the detailed route and round 5_5 from round 5_4's
# result.
source flow/common.tcl

set ::clock_tree_built 1
set flow_mode $::env(ECO_MODE)
set round_name [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "5_4"}]
set routed [dict get {5_4 5_3_route 5_5 5_4_eco} $round_name]
set eco ${round_name}_eco
set input [dict get [list func $routed test ${eco}_func] $flow_mode]

# Names of the buffers that the ECO inserts by name, which must not meet
# those of an earlier round
set name_prefix [dict get {5_4 eco 5_5 eco2} $round_name]
load_stage $build_dir/$input.odb
exclude_forwarded_outputs
set_dont_use $repair_dont_use
source flow/lodestar/route.tcl

# The resizer marks the nets it changes in the session's global route, so
# the routed database is routed globally again first: with no global route
# in the session the repair crashed in the router (addDirtyNet), and with
# one started only incrementally it stopped on EST-0104. Fillers are taken
# out so that new and resized cells find room.
remove_fillers
global_route -congestion_iterations 50 -verbose

# A name without its escapes: the database keeps some bus bits escaped
# (counter_data\[2\]) and SPEF escapes every bracket.
proc plain_name {name} { regsub -all {\\(.)} $name {\1} }

proc net_by_name {name} {
  get_nets -quiet [string map {[ \\[ ] \\]} [plain_name $name]]
}

# Routed nets from the extraction, the named nets, which the repair has
# changed, from placement estimates. Reading a SPEF file replaces every
# annotation of its corner, estimates too, so the changed nets are
# estimated again one by one after it; otherwise they would keep only
# their pins' load, and the repair would take them for wires of no length.
proc load_parasitics {{changed {}}} {
  global build_dir routed
  estimate_parasitics -placement
  read_corner_spefs $build_dir/$routed
  foreach name $changed {
    set net [net_by_name $name]
    if {$net ne ""} { est::estimate_parasitic_net $net }
  }
}
load_parasitics
report_figures ${eco}_${flow_mode}_before

# Pins and places of every net before the repair
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Names of the nets whose pins, cells or places differ from the session's
# input
proc changed_nets {before} {
  set names {}
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend names $name
  }
  return $names
}

# A pin from its name in a report. Brackets may belong to the instance's
# name or to a bus pin's, and get_pins reads them as patterns, so the pin
# is looked up among its instance's pins.
proc pin_by_name {name} {
  set slash [string last / $name]
  set inst [get_cells -quiet [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq ""} { error "instance of pin $name not found" }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq [string range $name [expr {$slash + 1}] end]} { return $pin }
  }
  error "pin $name not found"
}

# Drivers of the nets with a pin over the slew or capacitance limit at the
# slow corner, other than the pads' own pins, whose limits sign-off replaces
# with the board's
proc violating_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    if {[string match pad_* $name]} continue
    set pin [pin_by_name $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || [string match pad_* [get_full_name $driver]]} continue
    dict set drivers [get_full_name $driver] $driver
  }
  return [dict values $drivers]
}

# A buf_4 beside each such driver takes over all of its net's loads, so
# that the driver sees one short stub. repair_design can neither size an
# SRAM output nor every weak gate up.
proc buffer_violating_drivers {} {
  global name_prefix
  set count 0
  foreach driver [violating_drivers] {
    set iterm [sta::sta_to_db_pin $driver]
    set box [[$iterm getInst] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [$box yMin]]
    puts "eco: buffer beside [get_full_name $driver]"
    # Without -buffer_name the command crashed in odb's name maker.
    incr count
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] \
      -location [list $x $y] -buffer_name ${name_prefix}_drive_$count -net_name ${name_prefix}_drive_net_$count
  }
  puts "eco: $count buffers beside drivers"
}

# Output load limits of the standard cells at the slow corner, from the
# Liberty file that the session reads
proc output_load_limits {} {
  set limits {}
  set file [lindex [liberty_files slow] 0]
  set stream [open $file]
  set cell ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} continue
    if {$cell ne "" && ![dict exists $limits $cell]
        && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell [expr {$value * 1e-12}]
    }
  }
  close $stream
  if {![dict size $limits]} { error "no max_capacitance found in $file" }
  return $limits
}

# The nets whose pins, cells or places the repair changed are routed again
# in a fuller layout than the first route's. In the fifth flow one of them,
# the enable net of pacer channel_rows[4]'s clock gate and its two copies,
# had 240 fF of wire when repair sized its driver from nor2_1 to nor2_2
# (both limited to 300 fF), inside the 20% load margin, and came back from
# the ECO's route with 300 fF of wire, 308.8 fF in all, which sign-off
# failed. So a changed net whose standard-cell driver carries more than 70%
# of its limit at the slow corner gets a buf_4 beside the driver that takes
# over all of its loads.
proc buffer_heavy_changed_nets {before limits} {
  global eco_heavy_count name_prefix
  if {![info exists eco_heavy_count]} { set eco_heavy_count 0 }
  set scene [sta::find_scene slow]
  set count 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [net_by_name $name]
    if {$net eq ""} continue
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![dict exists $limits $master]} continue
    set load [$net capacitance $scene max]
    if {$load <= 0.7 * [dict get $limits $master]} continue
    set iterm [sta::sta_to_db_pin $driver]
    set box [[$iterm getInst] getBBox]
    puts [format "eco: %s drives %.1f fF of %.0f on a changed net, buffered" \
      [get_full_name $driver] [expr {$load * 1e15}] [expr {[dict get $limits $master] * 1e15}]]
    incr eco_heavy_count
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
      -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]]] \
      -buffer_name ${name_prefix}_heavy_$eco_heavy_count \
      -net_name ${name_prefix}_heavy_net_$eco_heavy_count
    incr count
  }
  puts "eco: $count changed nets over 70% of their driver's load limit buffered"
  return $count
}
set load_limits [output_load_limits]

set before [net_signatures]
set old_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

# New and resized cells are legalized, every other cell stays, and the
# wires of the changed nets are taken out and the design routed globally
# again.
proc route_changes_globally {before old_cells pass} {
  global report_dir eco flow_mode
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
  foreach name [changed_nets $before] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: pass $pass, [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $old_cells]}] cells added, $rerouted more nets unrouted"
  global_route -congestion_iterations 50 \
    -congestion_report_file $report_dir/${eco}_${flow_mode}_congestion_$pass.rpt
}

# Unit of a SPEF header line (*C_UNIT 1.12 PF) in farads or ohms
proc spef_unit {line} {
  lassign [lrange [split [regsub -all {\s+} [string trim $line] " "] " "] 1 2] value unit
  expr {$value * [dict get {FF 1e-15 PF 1e-12 NF 1e-9 OHM 1.0 KOHM 1e3} [string toupper $unit]]}
}

# Writes a SPEF file that holds the extraction's sections for every net
# but the named ones, and the global route's for those, converted to the
# extraction's units. A SPEF read replaces its corner's whole annotation,
# so both must come in one file. The extraction names its nets through a
# name map, the global route by their escaped names (core.x\[3\]).
proc merge_spef {extracted routed output names} {
  set wanted [dict create]
  foreach name $names { dict set wanted [plain_name $name] 1 }
  set source [open $extracted]
  set target [open $output w]
  set units {}
  set left [dict create]
  set section header
  set keep 1
  while {[gets $source line] >= 0} {
    set first [string index $line 0]
    if {$first eq "*"} {
      if {[string match {\*C_UNIT*} $line]} { dict set units cap [spef_unit $line] }
      if {[string match {\*R_UNIT*} $line]} { dict set units res [spef_unit $line] }
      if {[string match {\*NAME_MAP*} $line]} { set section map }
      if {[string match {\*D_NET*} $line]} {
        set section nets
        set key [lindex $line 1]
        set keep [expr {![dict exists $left $key]}]
      }
      if {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> key escaped]} {
        set name [plain_name $escaped]
        if {[dict exists $wanted $name]} { dict set left $key $name }
      }
    }
    if {$keep} { puts $target $line }
    if {$section eq "nets" && [string match {\*END*} $line]} { set keep 1 }
  }
  close $source
  if {![dict exists $units cap] || ![dict exists $units res]} {
    error "merge_spef: no C_UNIT or R_UNIT in $extracted"
  }
  set source [open $routed]
  set section header
  set copied {}
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT*} $line]} {
      set cap_scale [expr {[spef_unit $line] / [dict get $units cap]}]
    } elseif {[string match {\*R_UNIT*} $line]} {
      set res_scale [expr {[spef_unit $line] / [dict get $units res]}]
    } elseif {[string match {\*NAME_MAP*} $line]} {
      error "merge_spef: $routed has a name map"
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> escaped total]} {
      set name [plain_name $escaped]
      set keep [dict exists $wanted $name]
      if {$keep} {
        lappend copied $name
        puts $target "*D_NET $escaped [expr {$total * $cap_scale}]"
      }
      set section conn
      continue
    } elseif {[string match {\*CAP*} $line]} {
      set section cap
    } elseif {[string match {\*RES*} $line]} {
      set section res
    } elseif {[string match {\*END*} $line]} {
      if {$keep} { puts $target "$line\n" }
      set section header
      continue
    }
    if {$section eq "header" || !$keep} continue
    if {$section in {cap res} && [regexp {^(\d.*\S)\s+(\S+)\s*$} $line -> head value]} {
      set scale [expr {$section eq "cap" ? $cap_scale : $res_scale}]
      puts $target "$head [expr {$value * $scale}]"
    } else {
      puts $target $line
    }
  }
  close $source
  close $target
  return $copied
}

# Parasitics of the nets that the session changed, from its global route.
# A net that the repair changes is otherwise timed from placement, which
# draws it straight across the SRAM rows: in release 1.4 nets of the worst
# path between the rows' two sides were estimated at 56 to 125 fF and
# extracted at 165 to 281 fF, as the router takes them round the rows
# (runs/release_1_4.rst). The global route's
# parasitics of the changed nets are merged per corner into the
# extraction of the others. A changed net that the global route left out
# is estimated from placement, and so is every later change until the
# next pass.
proc annotate_changed_nets {before pass} {
  global build_dir eco flow_mode routed corner_capacitance_scale estimate_scale
  set base $build_dir/${eco}_${flow_mode}_route
  estimate_parasitics -global_routing -spef_file $base.spef
  set names [changed_nets $before]
  set_estimate_scale 1.0
  estimate_parasitics -placement
  set scene [sta::find_scene slow]
  set placed [dict create]
  foreach name $names {
    set net [net_by_name $name]
    if {$net ne ""} { dict set placed [plain_name $name] [$net capacitance $scene max] }
  }
  foreach corner [dict keys $corner_capacitance_scale] {
    set copied [merge_spef $build_dir/${routed}_$corner.spef ${base}_$corner.spef \
      ${base}_merged_$corner.spef $names]
    read_spef -corner $corner ${base}_merged_$corner.spef
    file delete ${base}_$corner.spef ${base}_merged_$corner.spef
  }
  set routed_nets [dict create]
  foreach name $copied { dict set routed_nets $name 1 }
  set estimated {}
  set ratios {}
  foreach name $names {
    set net [net_by_name $name]
    if {[dict exists $routed_nets [plain_name $name]]} {
      if {$net ne "" && [dict get $placed [plain_name $name]] >= 30e-15} {
        lappend ratios [expr {[$net capacitance $scene max] / [dict get $placed [plain_name $name]]}]
      }
      continue
    }
    if {$net ne ""} { est::estimate_parasitic_net $net }
    lappend estimated $name
  }
  puts "eco: pass $pass, [dict size $routed_nets] of [llength $names] changed nets timed on the global route, [llength $estimated] from placement: [lrange $estimated 0 9]"

  # The next pass's estimates are scaled by the third quartile of the
  # global route's load over the placement estimate among the changed nets
  # of 30 fF and more, and never below 1.
  if {[llength $ratios]} {
    set ratios [lsort -real $ratios]
    set quartile [lindex $ratios [expr {(3 * [llength $ratios]) / 4}]]
    set estimate_scale [expr {max(1.0, $quartile)}]
    puts [format "eco: pass %d, global route over placement on %d changed nets of 30 fF and more: median %.2f, third quartile %.2f, largest %.2f" \
      $pass [llength $ratios] [lindex $ratios [expr {[llength $ratios] / 2}]] $quartile [lindex $ratios end]]
  }
}

# Signal wire values of the placement estimates, times the given factor,
# for the nets that the repair changes from here on. The platform's values
# (setRC.tcl) are scaled at each corner as the flow scales them.
proc set_estimate_scale {factor} {
  global platform_dir corner_capacitance_scale
  set stream [open $platform_dir/setRC.tcl]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    error "no signal wire values in $platform_dir/setRC.tcl"
  }
  dict for {corner scale} $corner_capacitance_scale {
    set_wire_rc -signal -resistance [expr {$resistance * $factor}] \
      -capacitance [expr {$capacitance * $scale * $factor}] -corner $corner
  }
}
set estimate_scale 1.0

# Repair, with no incremental global route open. In the sixth flow's second
# trial the incremental route stopped setup repair at its first move on
# GRT-0703 (no route segment reaches a pin); the nets are routed globally
# again after the repair instead. In func the repair runs in passes: each
# pass repairs, routes the changes globally and times them on that route,
# until setup holds its margin there or ECO_PASSES passes have run. Setup
# repair removes no buffer, since a removed buffer joins two routed nets
# into one that the pass can time only from placement.
set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 5}]
if {$flow_mode eq "func"} {
  # Slew is held to 1.2 ns on the extracted wires too, as at placement and
  # global route.
  set_max_transition 1.2 [current_design]
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -verbose
  buffer_violating_drivers
  load_parasitics [changed_nets $before]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set_estimate_scale $estimate_scale
    puts [format "eco: pass %d, placement estimates of changed nets scaled by %.2f" $pass $estimate_scale]
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -verbose
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap \
      -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    if {[buffer_heavy_changed_nets $before $load_limits]} {
      repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -verbose
      repair_timing -hold -hold_margin $hold_margin -verbose
      buffer_heavy_changed_nets $before $load_limits
    }
    route_changes_globally $before $old_cells $pass
    annotate_changed_nets $before $pass
    set worst [worst_slack -max]
    puts [format "eco: pass %d, setup worst slack %.3f ns with the changes timed on the global route" \
      $pass $worst]
    if {$worst >= $setup_margin} break
  }
  puts "eco: drivers of pins still over a limit at slow: [llength [violating_drivers]]"
  report_figures ${eco}_func
  global_connect
  save_stage ${eco}_func
  exit
}

repair_timing -hold -hold_margin $test_hold_margin -verbose
buffer_heavy_changed_nets $before $load_limits
route_changes_globally $before $old_cells 1
annotate_changed_nets $before 1
report_figures ${eco}_$flow_mode

# Route
set_routing_layers -signal [join $router_layers -] -clock [join $router_layers -]
detailed_route -output_drc $report_dir/${eco}_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas on the detailed routes: each round places diodes and routes
# again.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $report_dir/${eco}_antenna_$round.rpt]
  puts "eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} break
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  detailed_route -output_drc $report_dir/${eco}_drc_$round.rpt -droute_end_iter 64 -verbose 1
}
puts "eco: [check_antennas -report_file $report_dir/${eco}_antenna.rpt] nets over the antenna ratio"

filler_placement $filler_cells
check_placement -verbose

global_connect
check_supplies
save_stage $eco
