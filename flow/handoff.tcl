# Hand-off views of the final database, one kind of view a session
source flow/common.tcl
set session_start [clock milliseconds]

set odb $::env(HANDOFF_ODB)
set out_dir $::env(HANDOFF_DIR)
set views $::env(VIEWS)
if {$views ni {layout constraints timing report}} {
  error "VIEWS is '$views', not layout, constraints, timing or report"
}
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
if {$parasitics ni {extract placement global_routing}} {
  error "PARASITICS is '$parasitics', not extract, placement or global_routing"
}
file mkdir $out_dir

dict set corner_suffix typical {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
set rules $platform_dir/IHP_rcx_patterns.rules

proc timed {view script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "view %s written in %.1f s" $view [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Copy of a SPEF file with every capacitance scaled through the header's
# C_UNIT, which must read 1 in the nominal file
proc scale_spef {nominal spef scale} {
  set input [open $nominal]
  set output [open $spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT 1 (\S+)$} $line -> unit]} {
      puts $output "*C_UNIT $scale $unit"
      set scaled 1
      break
    }
    if {[string match {\*C_UNIT*} $line] || [string match {\*NAME_MAP*} $line]} break
    puts $output $line
  }
  if {!$scaled} {
    close $input
    close $output
    file delete $spef
    error "$nominal has no '*C_UNIT 1' line ahead of its body, so it was not scaled"
  }
  fcopy $input $output
  close $input
  close $output
  puts "capacitance scale $scale"
}

# Only a detailed route gives parasitics fit to hand over. Nets that join
# pad cells to their bond pads alone are left out, since the pads connect
# them by abutment and the router draws no wire.
proc require_routing {} {
  set total 0
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set core_pins 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE" || [$master isBlock]} { incr core_pins }
    }
    if {!$core_pins || [$net getITermCount] + [$net getBTermCount] < 2} continue
    incr total
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
  }
  if {!$total} { error "the database has no signal net to check for routing" }
  if {[llength $open]} {
    error "[llength $open] of $total signal nets have no detailed route (first: [lindex $open 0]),\
      so no view is written from it. An unrouted trial needs PARASITICS=placement or global_routing."
  }
  puts "routed: $total signal nets"
}

proc read_layout {} {
  global odb parasitics
  read_db $odb
  if {$parasitics eq "extract"} { require_routing }
}

# Layout and netlist
if {$views eq "layout"} {
  read_layout
  set block [ord::get_db_block]

  timed lodestar.lef {
    write_abstract_lef -bloat_occupied_layers $out_dir/lodestar.lef
  }

  # Bond pads and cells without a signal pin (fill, decap, I/O filler,
  # corner) stay out of the logic netlist. The LVS netlist keeps every cell
  # and its supplies.
  set physical_only {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {!$signal_pins || [$master getType] eq "COVER"} { lappend physical_only [$master getName] }
  }
  timed lodestar.v {
    write_verilog -remove_cells $physical_only $out_dir/lodestar.v
  }
  timed lodestar_pg.v {
    write_verilog -include_pwr_gnd $out_dir/lodestar_pg.v
  }

  # Pad order, counter-clockwise from the south-west corner: the south side
  # west to east, the east side south to north, the north side east to
  # west and the west side north to south. A pad's port is the net of the
  # bond pad that touches it, so supply pads are named by their supply.
  timed lodestar.padorder {
    lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    set bond_pads {}
    set pads {}
    foreach inst [$block getInsts] {
      set type [[$inst getMaster] getType]
      if {$type eq "COVER"} { lappend bond_pads $inst }
      if {[string match PAD* $type] && $type ne "PAD_SPACER"} { lappend pads $inst }
    }
    set rows {}
    foreach pad $pads {
      lassign [box_of [$pad getBBox]] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set gaps [dict create south [expr {$y - $die_y0}] east [expr {$die_x1 - $x}] \
        north [expr {$die_y1 - $y}] west [expr {$x - $die_x0}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      set key [dict get {south 0 east 1 north 2 west 3} $side]
      set along [dict get [dict create south $x east $y north [expr {-$x}] west [expr {-$y}]] $side]
      set ports {}
      foreach bond $bond_pads {
        lassign [box_of [$bond getBBox]] bx0 by0 bx1 by1
        if {$bx0 > $x1 || $bx1 < $x0 || $by0 > $y1 || $by1 < $y0} continue
        foreach iterm [$bond getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL"} continue
          foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        }
      }
      if {[llength $ports] != 1} {
        error "pad [$pad getName] reaches [llength $ports] ports through its bond pad: $ports"
      }
      lappend rows [list $key $along $side [$pad getName] [[$pad getMaster] getName] \
        [lindex $ports 0] [um $x] [um $y]]
    }
    if {[llength $rows] != [llength $bond_pads]} {
      error "[llength $rows] pad cells but [llength $bond_pads] bond pads"
    }
    set stream [open $out_dir/lodestar.padorder w]
    puts $stream "# Pad order of $odb, written by flow/handoff.tcl"
    puts $stream "# Counter-clockwise from the south-west corner. x and y are the pad centre in um."
    puts $stream [format "# %-3s %-6s %-5s %-22s %-22s %-14s %9s %9s" \
      pad side index instance cell port x y]
    set number 0
    set index 0
    set last ""
    foreach row [lsort -index 0 -integer [lsort -index 1 -integer $rows]] {
      lassign $row key along side name cell port x y
      if {$side ne $last} { set index 0; set last $side }
      puts $stream [format "  %-3d %-6s %-5d %-22s %-22s %-14s %9.1f %9.1f" \
        [incr number] $side [incr index] $name $cell $port $x $y]
    }
    close $stream
    puts "pads: $number"
  }
}

# Constraints of one mode, with the tree's clocks propagated. They name
# ports and clocks only, so no parasitics are read.
if {$views eq "constraints"} {
  set mode $::env(MODE)
  read_kit
  read_layout
  set ::clock_tree_built 1
  read_constraints $mode
  timed lodestar_$mode.sdc {
    write_sdc -no_timestamp -digits 4 $out_dir/lodestar_$mode.sdc
  }
}

# Parasitics and Liberty of one corner
if {$views eq "timing"} {
  set corner $::env(CORNER)
  if {![dict exists $corner_suffix $corner]} { error "no corner named $corner" }
  set libraries [liberty_files $corner]
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef [macro_lefs] { read_lef $lef }
  foreach lib $libraries { read_liberty $lib }
  read_layout

  # The kit's rules hold one nominal RC corner. As in sign-off, the nominal
  # extraction is written once and the slow and fast files scale every
  # capacitance through the header's C_UNIT, with resistance unchanged.
  set cap_scale [dict get {slow 1.12 typical 1 fast 0.88} $corner]
  set spef $out_dir/lodestar_$corner.spef
  set nominal $spef.nominal
  timed lodestar_$corner.spef {
    if {$parasitics eq "extract"} {
      define_process_corner -ext_model_index 0 $rules
      extract_parasitics -ext_model_file $rules
      write_spef $nominal
    } else {
      set_layer_parasitics
      estimate_parasitics -$parasitics -spef_file $nominal
    }
    scale_spef $nominal $spef $cap_scale
    file delete $nominal
  }
  read_spef $spef

  # write_timing_model counts the board driver that the SDC puts on every
  # input into each arc, clock ports included, so the Liberty view is
  # written from the functional constraints without set_driving_cell. The
  # forwarded clock is deleted before the model is written. As a generated
  # clock on its own output port it gave that pin arcs related to itself,
  # with negative delays. Without it the pin gets arcs from lrx_clk, and the
  # user of the view creates the generated clock on it again.
  rename ::set_driving_cell ::board_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc $out_dir/lodestar_func.sdc
  rename ::set_driving_cell {}
  rename ::board_driving_cell ::set_driving_cell
  delete_generated_clock [get_clocks ltx_clk]
  timed lodestar_$corner.lib {
    write_timing_model -library_name lodestar_$corner -cell_name $design \
      $out_dir/lodestar_$corner.lib
  }
}

# Setup and hold summary of one mode at one corner, timed with the hand-off
# SDC and SPEF. A session times one mode only. With every mode loaded as its
# own scene (define_scene), the scenes after the first lost part of their
# constraints, so that shift read tdo 1.07 ns early, or took another mode's.
if {$views eq "report"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  if {![dict exists $corner_suffix $corner]} { error "no corner named $corner" }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef [macro_lefs] { read_lef $lef }
  foreach lib [liberty_files $corner] { read_liberty $lib }
  read_layout
  set spef $out_dir/lodestar_$corner.spef
  read_spef $spef
  read_sdc $out_dir/lodestar_$mode.sdc

  set report $out_dir/lodestar_${mode}_$corner.rpt
  timed [file tail $report] {
    set stream [open $report w]
    puts $stream "# Timing of mode $mode at corner $corner, written by flow/handoff.tcl"
    puts $stream "# from $odb, [file tail $spef] and lodestar_$mode.sdc"
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1]
      if {![llength $paths]} { error "mode $mode has no $check check at $corner" }
      set worst ""
      set failing 0
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
          incr failing
          set total [expr {$total + $slack}]
        }
      }
      set summary [format "%s worst %.3f ns, %d of %d endpoints failing, total %.3f ns" \
        $check $worst $failing [llength $paths] $total]
      puts $stream "# $summary"
      puts "timing $mode $corner $summary"
    }
    close $stream
    foreach {check delay} {setup max hold min} {
      set stream [open $report a]
      puts $stream "\n=== $check"
      close $stream
      report_checks -path_delay $delay -format end -group_path_count 10 \
        -endpoint_path_count 1 -digits 3 >> $report
    }
  }
}

puts [format "session %s took %.1f s" $views [expr {([clock milliseconds] - $session_start) / 1000.0}]]
