# Shared procedures of the OpenROAD stages

source flow/lodestar/setup.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

proc read_kit {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef [macro_lefs] { read_lef $lef }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
  }
}

# Sign-off times the slow corner with maximum RC and the fast corner with
# minimum RC: the kit's nominal extraction with capacitance scaled by 1.12
# and 0.88, resistance as extracted, and cut resistance from the technology
# LEF. Every estimate of the flow takes the same corners, so the platform's
# layer values are set once per corner with their capacitance scaled, and
# its via values, ten times under the LEF's, are replaced by the LEF's.
set corner_capacitance_scale {slow 1.12 fast 0.88}

proc set_layer_parasitics {} {
  global platform_dir corner_capacitance_scale
  rename ::set_layer_rc ::platform_set_layer_rc
  rename ::set_wire_rc ::platform_set_wire_rc
  proc ::set_layer_rc {args} {
    if {[dict exists $args -via]} return
    corner_rc ::platform_set_layer_rc $args
  }
  proc ::set_wire_rc {args} { corner_rc ::platform_set_wire_rc $args }
  set failed [catch {source $platform_dir/setRC.tcl} message options]
  rename ::set_layer_rc {}
  rename ::set_wire_rc {}
  rename ::platform_set_layer_rc ::set_layer_rc
  rename ::platform_set_wire_rc ::set_wire_rc
  if {$failed} { return -options $options $message }

  set technology [ord::get_db_tech]
  foreach layer [$technology getLayers] {
    if {[$layer getType] ne "CUT" || [$layer getResistance] <= 0} continue
    foreach corner [dict keys $corner_capacitance_scale] {
      set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}] \
        -corner $corner
    }
  }
}

proc corner_rc {command arguments} {
  global corner_capacitance_scale
  dict for {corner scale} $corner_capacitance_scale {
    set scaled {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      lappend scaled $word
      if {$word eq "-capacitance"} {
        lappend scaled [expr {[lindex $arguments [incr index]] * $scale}]
      } elseif {[string index $word 0] eq "-" && $word ni {-clock -signal -data}} {
        lappend scaled [lindex $arguments [incr index]]
      }
    }
    $command {*}$scaled -corner $corner
  }
}

# Writes each corner's copy of a nominal SPEF, with its capacitance unit
# scaled as sign-off scales it
proc write_corner_spefs {nominal base} {
  global corner_capacitance_scale
  dict for {corner scale} $corner_capacitance_scale {
    set input [open $nominal]
    set output [open ${base}_$corner.spef w]
    set found 0
    while {[gets $input line] >= 0} {
      if {!$found && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set found 1
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$found} { error "$nominal has no *C_UNIT line" }
  }
}

proc read_corner_spefs {base} {
  global corner_capacitance_scale
  foreach corner [dict keys $corner_capacitance_scale] {
    read_spef -corner $corner ${base}_$corner.spef
  }
}

# Object finders that fail when any of their patterns matches nothing, so
# that a constraint that names nothing stops the flow. -quiet keeps the
# tool's own behaviour.
proc strict_find {finder args} {
  set found [::lenient_$finder {*}$args]
  if {"-quiet" in $args} { return $found }
  set patterns {}
  set options {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr index]]
    } elseif {[string index $word 0] eq "-"} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {![llength $found]} { error "$finder [join $args] matches nothing" }
  if {"-of_objects" ni $options} {
    foreach pattern $patterns {
      if {![llength [::lenient_$finder -quiet {*}$options $pattern]]} {
        error "$finder $pattern matches nothing"
      }
    }
  }
  return $found
}

proc read_constraints {mode} {
  global sdc_files
  set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach finder $finders {
    rename ::$finder ::lenient_$finder
    interp alias {} ::$finder {} strict_find $finder
  }
  set failed [catch {read_sdc [dict get $sdc_files $mode]} message options]
  foreach finder $finders {
    interp alias {} ::$finder {}
    rename ::lenient_$finder ::$finder
  }
  if {$failed} { return -options $options "constraints of mode $mode: $message" }
}

# OpenSTA counts both inputs of a test clock mux as clocks of the registers
# behind it, whatever the case analysis, so the multiple clock check is
# left out. Timing itself follows the case analysis. A port that is the
# source of a forwarded clock can take no output delay, so it is dropped
# from the findings.
proc check_constraints {mode} {
  global report_dir
  set checks {-no_input_delay -no_output_delay -no_clock -unconstrained_endpoints
              -loops -generated_clocks}
  set report $report_dir/check_setup_$mode.txt
  check_setup -verbose {*}$checks > $report
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set findings {}
  set heading ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb heading]} continue
    if {[regexp {^  (\S+)$} $line -> object] && $heading ne ""} {
      if {$object ni $sources} { lappend findings "$heading: $object" }
      continue
    }
    close $stream
    error "unread line in $report: $line"
  }
  close $stream
  if {[llength $findings]} {
    error "[llength $findings] findings in mode $mode:\n  [join [lrange $findings 0 29] "\n  "]"
  }
}

proc load_stage {db} {
  global design flow_mode
  read_kit
  read_db $db
  read_constraints $flow_mode
  set_layer_parasitics
}

# A generated clock's latency mixes the corners of a session, so the line
# transmit outputs read about 3 ns short with both corners loaded. Repair
# leaves them alone, and make ports judges them at one corner at a time.
proc exclude_forwarded_outputs {} {
  set_false_path -to [get_ports {ltx_data[*] ltx_sof}]
}

# Setup repair can string long chains of single-load buffers (rebuffer*)
# on a path and then fail on it: one such chain of 35 buf_1 cells held the
# worst core_clk path of the first clock tree run. Chains of four or more
# are taken out again.
proc remove_buffer_chains {} {
  set next {}
  set previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} { lappend loads [$load getInst] }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        dict set next [$inst getName] [[lindex $loads 0] getName]
        dict set previous [[lindex $loads 0] getName] [$inst getName]
      }
    }
  }
  set names {}
  dict for {name successor} $next {
    if {[dict exists $previous $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
    if {[llength $chain] >= 4} { lappend names {*}$chain }
  }
  puts "buffer chains: removing [llength $names] rebuffer cells"
  if {[llength $names]} { remove_buffers {*}$names }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDefUnits]} }
proc dbu {um} { expr {round($um * [[ord::get_db_block] getDefUnits])} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

proc is_pad {master} { string match PAD* [$master getType] }

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Macro legality: placed and fixed, inside the core, on the row and site
# grid, in R0 or MX, clear of each other and of the keep-out.
proc check_macros {} {
  global row_height site_width
  set block [ord::get_db_block]
  lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set units [$block getDefUnits]
  set keepout [keepout_box]
  set faults {}
  set macros [macro_instances]
  if {![llength $macros]} { lappend faults "no macro found" }
  foreach inst $macros {
    set name [$inst getName]
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is in [$inst getOrient]"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      lappend faults "$name lies outside the core"
    }
    if {($x0 - $core_x0) % round($site_width * $units) ||
        ($y0 - $core_y0) % round($row_height * $units)} {
      lappend faults "$name is off the site grid"
    }
    if {[overlap $box $keepout]} { lappend faults "$name enters the keep-out" }
    foreach other $macros {
      if {$other ne $inst && [overlap $box [box_of [$other getBBox]]]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} { error "illegal macros:\n  [join [lsort -unique $faults] "\n  "]" }
  puts "macros legal: [llength $macros]"
}

# The keep-out square is stored as a block property by the floorplan.
proc keepout_box {} {
  set block [ord::get_db_block]
  set values {}
  foreach key {keepout_x0 keepout_y0 keepout_x1 keepout_y1} {
    set property [odb::dbIntProperty_find $block $key]
    if {$property eq "NULL"} { error "the database has no $key property" }
    lappend values [$property getValue]
  }
  return $values
}

# Every supply pin of every instance is on a net of its kind, every shape
# and pin of the core supplies reaches the grid, and the grid reaches every
# core supply pad.
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins are not connected:\n  [join [lrange $faults 0 19] "\n  "]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || !$connected} {
      error "the $net grid does not reach every shape and pin: $connected"
    }
  }
  foreach {master net_name} {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set pad [box_of [$inst getBBox]]
      set joined 0
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[overlap [box_of $wire] $pad]} { set joined 1; break }
        }
        if {$joined} break
      }
      if {!$joined} { lappend faults "no $net_name strap reaches pad [$inst getName]" }
    }
  }
  if {[llength $faults]} { error "supply pads off the grid:\n  [join $faults "\n  "]" }
}

# Area and timing figures of a stage, to its report folder
proc report_figures {stage} {
  global report_dir
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set cells 0
  set buffers 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
  }
  set stream [open $report_dir/$stage.figures w]
  puts $stream [format "cells %d, buffers %d, cell area %.0f um2" $cells $buffers $cell_area]
  foreach {check delay} {setup max hold min} {
    foreach group [concat [lmap clock [all_clocks] { get_name $clock }] {{path delay}}] {
      set paths [find_timing_paths -path_group [list $group] -path_delay $delay \
        -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
      set worst none
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
      }
      puts $stream [format "%-5s %-12s endpoints %6d worst %s total %.3f" \
        $check $group [llength $paths] $worst $total]
    }
  }
  close $stream
  puts [exec cat $report_dir/$stage.figures]
}

# Read paths leave the SRAM outputs, write and address paths end at its
# inputs. Both are reported for setup and hold.
proc report_sram_paths {stage} {
  global report_dir
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  set inputs [get_pins -of_objects $macros -filter "direction == input"]
  set report $report_dir/${stage}_sram_paths.rpt
  file delete $report
  foreach {title options} [list \
      "read, setup" [list -through $outputs -path_delay max] \
      "read, hold" [list -through $outputs -path_delay min] \
      "write and address, setup" [list -to $inputs -path_delay max] \
      "write and address, hold" [list -to $inputs -path_delay min]] {
    set stream [open $report a]
    puts $stream "=== SRAM $title"
    close $stream
    report_checks {*}$options -group_path_count 8 -endpoint_path_count 1 -format end \
      -digits 3 >> $report
    report_checks {*}$options -format full_clock_expanded -digits 3 >> $report
  }
}
