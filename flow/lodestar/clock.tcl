# Clock tree settings

# Moves a clock buffer that the tree builder put over a macro to the macro's
# edge on the side of its loads, so that legalization keeps it beside them.
# In the second route the first buffers of config_port's gated queue entry
# trees were put over the framer_state SRAM and legalized on its far side,
# so their clock nets ran 850 to 1,500 um round the memory row.
proc move_clock_buffers_off_macros {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set gap [ord::microns_to_dbu 1.0]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
      if {$x < [$macro xMin] || $x > [$macro xMax] || $y < [$macro yMin] || $y > [$macro yMax]} {
        continue
      }
      # Mean position of the loads
      set net [[$inst findITerm X] getNet]
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load_box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
        incr sum_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
        incr count
      }
      if {$count == 0} {
        break
      }
      set load_x [expr {$sum_x / $count}]
      set load_y [expr {$sum_y / $count}]
      set new_x [expr {$x - $width / 2}]
      set new_y [expr {$y - $height / 2}]
      if {$load_y > [$macro yMax]} {
        set new_y [expr {[$macro yMax] + $gap}]
      } elseif {$load_y < [$macro yMin]} {
        set new_y [expr {[$macro yMin] - $gap - $height}]
      } elseif {$load_x > [$macro xMax]} {
        set new_x [expr {[$macro xMax] + $gap}]
      } else {
        set new_x [expr {[$macro xMin] - $gap - $width}]
      }
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  puts "Clock buffers moved off macros to their loads' side: $moved"
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_clock_buffer {inst} {
  string match sg13g2_buf* [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc late_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc new_clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Register clock pins below a net. The tree builder can leave a buffer
# with no output net, which is skipped.
proc register_clock_pins {net {through_gates 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] || ($through_gates && [is_clock_gate $inst])} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[register_clock_pins [$output getNet] $through_gates]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

# A macro's pins lie on its edge, hundreds of um from its centre.
proc location_of {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
  }
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc load_span {iterms} {
  set xs [lsort -integer [lmap iterm $iterms { lindex [location_of $iterm] 0 }]]
  set ys [lsort -integer [lmap iterm $iterms { lindex [location_of $iterm] 1 }]]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# Halves a group of pins at the median of its longer side
proc halve_pins {iterms} {
  set xs [lsort -integer [lmap iterm $iterms { lindex [location_of $iterm] 0 }]]
  set ys [lsort -integer [lmap iterm $iterms { lindex [location_of $iterm] 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [location_of $iterm] $axis] }]]
  set half [expr {[llength $sorted] / 2}]
  list [lmap pair [lrange $sorted 0 [expr {$half - 1}]] { lindex $pair 0 }] \
    [lmap pair [lrange $sorted $half end] { lindex $pair 0 }]
}

# Halves until each part spans at most the given length (width plus height)
proc bisect_pins {iterms span} {
  if {[llength $iterms] < 2 || [load_span $iterms] <= $span} { return [list $iterms] }
  lassign [halve_pins $iterms] low high
  concat [bisect_pins $low $span] [bisect_pins $high $span]
}

# Halves until each part holds at most the given number of pins
proc split_pins_by_count {iterms count} {
  if {[llength $iterms] <= $count} { return [list $iterms] }
  lassign [halve_pins $iterms] low high
  concat [split_pins_by_count $low $count] [split_pins_by_count $high $count]
}

# Index of the group whose centre lies nearest to a point
proc nearest_group {groups x y} {
  set distances [lmap group $groups {
    lassign [group_centre $group] group_x group_y
    expr {abs($group_x - $x) + abs($group_y - $y)}
  }]
  lsearch -exact $distances [lindex [lsort -integer $distances] 0]
}

# A copy of a clock buffer or gate, in the given master, whose inputs share
# the original's nets, placed at the centre of the group of pins that its
# new output net takes over
proc copy_clock_cell {inst master name net_name group} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$copy getFirstOutput] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [group_centre $group] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
}

# The tree builder clusters sinks by distance only on nets of a few hundred
# sinks or more. Below that, as behind most clock gates, a leaf takes up to
# eight sinks however far apart, and leaves spanning 550 to 850 um gave
# 160 to 270 ps of clock slew at the typical corner. The sinks of such a
# leaf are split into groups of at most the given span, and every group but
# the one nearest the leaf buffer gets a buf_8 of its own, fed from the same
# net and placed at the group's centre, so no level is added. A parent net
# that this takes over the fanout limit is split in turn by
# limit_clock_fanout. In the fifth flow the leaves of the tck tree and of
# the egress FIFO's read clock (up to 1,288 um) had stayed whole because
# their parents were full, and gave the worst clock-pin slews.
proc split_wide_leaves {span {insts ""}} {
  global split_count
  if {![info exists split_count]} { set split_count 0 }
  set block [ord::get_db_block]
  set span [dbu $span]
  set count 0
  if {$insts eq ""} { set insts [$block getInsts] }
  foreach inst $insts {
    if {![string match clkbuf* [$inst getName]] || ![is_clock_buffer $inst]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set registers {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} { lappend registers $iterm }
    }
    if {[llength $registers] < 2} continue
    if {[load_span $registers] <= $span} continue
    set input [[$inst findITerm A] getNet]
    lassign [location_of [$inst findITerm A]] driver_x driver_y
    set groups [bisect_pins $registers $span]
    set nearest [nearest_group $groups $driver_x $driver_y]
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $nearest} continue
      incr count
      set name clkbuf_split_[incr split_count]
      copy_clock_cell $inst [[ord::get_db] findMaster sg13g2_buf_8] $name ${name}_net [lindex $groups $index]
    }
  }
  puts "Leaf buffers copied to split wide leaves: $count"
}

proc group_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Splits the registers of each clock gate into groups that no SRAM row
# separates, and gives every group but the one nearest the gate a copy of
# the gate at the group's centre.
# Each config_port queue entry's 53 registers lie above and below
# framer_state (y 790 to 1,365 um), with the gate above it, and its tree
# was routed round the memory: at global route these registers reached
# 3.0 to 3.76 ns at the slow corner against a mean of 2.49 ns.
proc clone_clock_gates {} {
  set block [ord::get_db_block]
  set cuts {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend cuts [$box yMin] [$box yMax]
  }
  set cuts [lsort -integer -unique $cuts]
  set count 0
  set gates 0
  foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set slabs [dict create]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set y [lindex [location_of $iterm] 1]
      set slab [llength [lmap cut $cuts { if {$cut < $y} { set cut } else continue }]]
      dict lappend slabs $slab $iterm
    }
    set groups [dict values $slabs]
    if {[llength $groups] < 2} continue
    incr gates
    lassign [location_of [$gate findITerm GCLK]] gate_x gate_y
    set nearest [nearest_group $groups $gate_x $gate_y]
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $nearest} continue
      set group [lindex $groups $index]
      set name [$gate getName]_copy_[incr count]
      copy_clock_cell $gate [$gate getMaster] $name ${name}_clock $group
    }
  }
  puts "Clock gates copied: $count copies of $gates gates"
}

# The tree builder leaves out the buffers of H-tree levels shorter than its
# buffer distance, so a subtree's root can drive all the buffers of a lower
# level: in the fifth flow clkbuf_0_core.jtag_tap.status_sync.clk and the
# root under a justification gate copy each drove 16 level-4 buffers,
# against the Liberty fanout limit of 8, which sign-off judges on clock
# nets too. The leaf splits below also add loads to a parent net. The loads
# of every clock net over the limit are split by place into groups of at
# most the limit. Where the driver is a buffer whose input net has room,
# every group but the one nearest the driver gets a copy of the buffer, fed
# from that net, at the group's centre, so no level is added. Otherwise
# every group gets a buf_16 of its own under the driver. A copy can fill
# its parent net in turn, so the pass is repeated until no net is over.
proc limit_clock_fanout {limit} {
  global fanout_count
  if {![info exists fanout_count]} { set fanout_count 0 }
  set block [ord::get_db_block]
  set copies 0
  set levels 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set changed 0
    foreach output [$block getNets] {
      if {[$output getSigType] ne "CLOCK"} continue
      set driver [clock_driver $output]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      set loads {}
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] + [llength [$output getBTerms]] <= $limit} continue
      incr changed
      set groups [split_pins_by_count $loads $limit]
      set room 0
      if {[is_clock_buffer $inst]} {
        set input [[$inst findITerm A] getNet]
        set input_loads [expr {[llength [$input getITerms]] - 1 + [llength [$input getBTerms]]}]
        set room [expr {$input_loads + [llength $groups] - 1 <= $limit}]
      }
      if {$room} {
        lassign [location_of $driver] driver_x driver_y
        set nearest [nearest_group $groups $driver_x $driver_y]
        for {set index 0} {$index < [llength $groups]} {incr index} {
          if {$index == $nearest} continue
          set name clkbuf_fanout_[incr fanout_count]
          copy_clock_cell $inst [$inst getMaster] $name ${name}_net [lindex $groups $index]
          incr copies
        }
      } else {
        foreach group $groups {
          lassign [group_centre $group] x y
          set net [new_clock_buffer clkbuf_fanout_[incr fanout_count] $x $y $output]
          foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
          }
          incr levels
        }
      }
    }
    if {!$changed} break
  }
  if {$changed} { error "clock nets still over a fanout of $limit after $pass passes" }
  puts "Clock fanout over $limit: $copies buffer copies, $levels buffers a level down"
}

# Slow clock pins at the slow corner on the global route's parasitics, and
# their causes on the fifth flow's global route:
# - tck tree leaves, each buf_16 300 um and more from its six registers,
#   which lay within 150 um of each other (0.26 to 0.48 ns);
# - trib_tx's tout_sync register, hung on an egress FIFO read clock net of
#   tree buffers 1,288 um across (0.52 ns);
# - SRAM clock pins on split copies placed by the macro's centre and then
#   moved to its edge, 250 um from the pin (0.29 to 0.53 ns);
# - pacer, positioner and store_writer row gates, whose one weak size
#   drove a register 80 to 250 um away (0.15 to 0.22 ns).
# Every clock net with a sink pin over the given slew is repaired at its
# driver. A gate, mux or other cell gets a buf_16 beside it that takes over
# all of its loads. A buffer's loads are grouped by the given span, and each
# group that is not within half the span of the buffer gets a copy of the
# buffer at its centre, fed from the buffer's input net. A buffer left with
# no load is removed later (remove_idle_taps). Fanout is then limited again.
proc repair_clock_slew {limit span} {
  global slew_count
  if {![info exists slew_count]} { set slew_count 0 }
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
  set pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $macros -filter "is_clock"]]
  set nets [dict create]
  set over 0
  set worst 0.0
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $limit} continue
    incr over
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
  }
  puts [format "Clock pins over %.3f ns of slew at slow: %d of %d on %d nets, worst %.3f ns" \
    $limit $over [llength $pins] [dict size $nets] $worst]

  set gates 0
  set copies 0
  set reach [dbu [expr {$span / 2.0}]]
  foreach net [dict values $nets] {
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {![is_clock_buffer $inst]} {
      lassign [location_of $driver] x y
      foreach iterm $loads { $iterm disconnect }
      set output [new_clock_buffer clkbuf_slew_[incr slew_count] $x $y $net]
      foreach iterm $loads { $iterm connect $output }
      incr gates
      continue
    }
    set input [[$inst findITerm A] getNet]
    lassign [location_of $driver] driver_x driver_y
    foreach group [bisect_pins $loads [dbu $span]] {
      lassign [group_centre $group] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
      set name clkbuf_slew_[incr slew_count]
      copy_clock_cell $inst [$inst getMaster] $name ${name}_net $group
      incr copies
    }
  }
  puts "Clock slew: $gates drivers buffered, $copies buffer copies beside far loads"
  puts "Clock buffers without loads removed: [remove_idle_taps]"
  limit_clock_fanout 8
  unset_propagated_clock [all_clocks]
}

# Pad net buffered at the pad and half way to the tree's roots
proc buffer_clock_root {pad_name} {
  set block [ord::get_db_block]
  set pad [$block findInst $pad_name]
  set net [[$pad findITerm p2c] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $pad} continue
    lappend loads $iterm
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set root_x [expr {$sum_x / [llength $loads]}]
  set root_y [expr {$sum_y / [llength $loads]}]
  set pad_box [$pad getBBox]
  set core [$block getCoreArea]
  set margin [dbu 10]
  set pad_x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set pad_y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  foreach iterm $loads { $iterm disconnect }
  set first [new_clock_buffer clkbuf_root_pad $pad_x $pad_y $net]
  set second [new_clock_buffer clkbuf_root_mid [expr {($pad_x + $root_x) / 2}] \
    [expr {($pad_y + $root_y) / 2}] $first]
  foreach iterm $loads { $iterm connect $second }
}

# Output net of a tap buffer on a tree net that can take another load,
# new or shared. A tap buffer sits by the net's driver, so that the tree's
# own nets get no long stubs. It is shared only by pins of one kind within
# the reach of all its loads, since SRAM clock pins and gates on one tap
# net spanning 1,500 um gave 380 ps of slew.
proc tap_output {net x y pin_x pin_y kind reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match clkbuf_tap_${kind}_* [$inst getName]]} continue
    lassign [location_of $iterm] tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > [dbu 50]} continue
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getITerms]] > 8} continue
    set near 1
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [location_of $load] load_x load_y
      if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > $reach} { set near 0 }
    }
    if {$near} { return $output }
  }
  if {[llength [$net getITerms]] > 8} { return "" }
  global tap_count
  new_clock_buffer clkbuf_tap_${kind}_[incr tap_count] $x $y $net
}

# Moves a clock pin up its branch to a tap buffer on a tree net. With rule
# "nearest" the net whose arrival plus the tap buffer's delay comes nearest
# to the wanted arrival is taken, with "early" the latest one that is not
# later.
proc advance_clock_pin {clock_pin wanted tap_delay rule} {
  lassign [location_of $clock_pin] pin_x pin_y
  set net [$clock_pin getNet]
  set tap ""
  set best ""
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set upstream [clock_driver $net]
    if {$upstream eq "" || ![is_clock_buffer [$upstream getInst]]} break
    set error [expr {[late_arrival $upstream] + $tap_delay - $wanted}]
    if {$rule eq "early"} {
      if {$error <= 0} {
        set tap $net
        break
      }
      continue
    }
    if {$best eq "" || abs($error) < $best} {
      set best [expr {abs($error)}]
      set tap $net
    }
  }
  if {$tap eq ""} { return 0 }

  set kind [expr {[[[$clock_pin getInst] getMaster] isBlock] ? "sram" : "gate"}]
  set reach [dbu 400]
  lassign [location_of [clock_driver $tap]] x y
  set output [tap_output $tap $x $y $pin_x $pin_y $kind $reach]
  if {$output eq ""} { return 0 }
  $clock_pin disconnect
  $clock_pin connect $output
  return 1
}

# Clock buffers left without loads by a later move, tap buffers and the
# tree builder's own alike. The third route's database kept 18 such buf_16
# cells under gated row, queue entry and status clocks, each driving a net
# with no load.
proc remove_idle_taps {} {
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf* [$inst getName]] || ![is_clock_buffer $inst]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
      set removed 1
      incr count
    }
  }
  return $count
}

# A tap buffer sits by its tree net's driver, so the wire from it to the
# SRAM clock pins that it feeds can be long: on the third placement one
# buf_16 fed 3 or 4 pins up to 1,230 um apart with 357 ps of slew at the
# typical corner, against 150 ps. Loads further than the given distance
# from the tap are grouped by span, and each group gets a buf_16 of its own
# at its centre, fed by the tap.
proc repeat_far_taps {distance} {
  set block [ord::get_db_block]
  set distance [dbu $distance]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_tap_sram_* [$inst getName]]} continue
    if {[string match clkbuf_tap_sram_rep_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    lassign [location_of [$inst findITerm X]] tap_x tap_y
    set far {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [location_of $iterm] x y
      if {abs($x - $tap_x) + abs($y - $tap_y) > $distance} { lappend far $iterm }
    }
    if {![llength $far]} continue
    foreach group [bisect_pins $far $distance] {
      lassign [group_centre $group] x y
      set net [new_clock_buffer clkbuf_tap_sram_rep_[incr count] $x $y $output]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  puts "Repeaters on long SRAM tap nets: $count"
}

# The tree is balanced on global-route parasitics. On the fourth placement,
# balanced on placement estimates, 156 tree nets came out more than 30 fF
# heavier at global route, among them every config_port queue entry's gate
# output (32 to 37 fF estimated, 114 to 181 fF routed): the SRAM band
# across the core's middle lets vertical wires pass only in its gaps, and
# a gate above framer_state whose tree root sits below it was routed
# 800 um round the memory. The gated branches then came up to 0.8 ns late
# at global route and hold missed by up to 1.29 ns at the fast corner.
# Moves are made inside an incremental global route, and after each round
# the moved cells are legalized and their nets routed again.
proc refresh_clock_parasitics {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# The tree builder hangs every clock gate on the macro tree at about the
# arrival of the SRAMs, so a gate's registers come as late as its own
# subtree is deep (764 registers of the MBIST engine under one gate took
# eight more levels). Each gate whose registers arrive later than the free
# registers' mean by more than the tolerance is moved up its branch.
# The SRAMs are then moved up until they are clocked ahead of the earliest
# register, which their input hold needs.
proc balance_gated_branches {root_net tolerance tap_delay sram_lead rounds} {
  global tap_count
  set tap_count 0
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set target [mean [lmap iterm [register_clock_pins $root_net] { late_arrival $iterm }]]

  # The tap delays are estimates, so a second round moves what is still late
  for {set round 1} {$round <= $rounds} {incr round} {
    set gates 0
    foreach gate [$block getInsts] {
      if {![is_clock_gate $gate]} continue
      set pins [register_clock_pins [[$gate findITerm GCLK] getNet]]
      if {![llength $pins]} continue
      set excess [expr {[mean [lmap iterm $pins { late_arrival $iterm }]] - $target}]
      if {$excess < $tolerance} continue
      set clock_pin [$gate findITerm CLK]
      incr gates [advance_clock_pin $clock_pin [expr {[late_arrival $clock_pin] - $excess}] $tap_delay nearest]
    }

    # In the test modes each of the other clocks' trees hangs on a mux
    # whose second input is a core_clk leaf. That input is placed so that
    # the branch, timed through its own clock here, lands on the target too.
    set muxes 0
    foreach mux [$block getInsts] {
      if {![string match sg13g2_mux2* [[$mux getMaster] getName]]} continue
      set output [[$mux findITerm X] getNet]
      if {$output eq "NULL"} continue
      set pins [register_clock_pins $output]
      if {![llength $pins]} continue
      set test_input ""
      set own_input ""
      foreach name {A0 A1} {
        set iterm [$mux findITerm $name]
        set driver [clock_driver [$iterm getNet]]
        if {$driver ne "" && [string match clkbuf* [[$driver getInst] getName]]} {
          set test_input $iterm
        } else {
          set own_input $iterm
        }
      }
      if {$test_input eq "" || $own_input eq ""} continue
      set branch [expr {[mean [lmap iterm $pins { late_arrival $iterm }]] - [late_arrival $own_input]}]
      set excess [expr {[late_arrival $test_input] + $branch - $target}]
      if {$excess < $tolerance} continue
      incr muxes [advance_clock_pin $test_input [expr {[late_arrival $test_input] - $excess}] $tap_delay nearest]
    }
    remove_idle_taps
    refresh_clock_parasitics
    puts [format "Round %d: %d clock gates and %d test clock muxes moved up the tree (target %.3f ns)" \
      $round $gates $muxes $target]
  }

  # The earliest register counts the other clocks' registers as the test
  # modes clock them, through the mux's core_clk input.
  for {set round 1} {$round <= $rounds} {incr round} {
    set earliest [lindex [lsort -real [lmap iterm [register_clock_pins $root_net 1] { late_arrival $iterm }]] 0]
    foreach mux [$block getInsts] {
      if {![string match sg13g2_mux2* [[$mux getMaster] getName]]} continue
      set output [[$mux findITerm X] getNet]
      if {$output eq "NULL"} continue
      set pins [register_clock_pins $output]
      if {![llength $pins]} continue
      foreach name {A0 A1} other {A1 A0} {
        set iterm [$mux findITerm $name]
        set driver [clock_driver [$iterm getNet]]
        if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
        set first [lindex [lsort -real [lmap pin $pins { late_arrival $pin }]] 0]
        set test [expr {[late_arrival $iterm] + $first - [late_arrival [$mux findITerm $other]]}]
        set earliest [expr {min($earliest, $test)}]
      }
    }
    set wanted [expr {$earliest - $sram_lead}]
    set moved 0
    set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
    foreach pin [get_pins -of_objects $macros -filter "is_clock"] {
      set iterm [sta::sta_to_db_pin $pin]
      set driver [clock_driver [$iterm getNet]]
      if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
      if {[late_arrival $iterm] <= $wanted} continue
      incr moved [advance_clock_pin $iterm $wanted $tap_delay early]
    }
    remove_idle_taps
    refresh_clock_parasitics
    puts [format "Round %d: %d SRAM clock pins moved up the tree (earliest register %.3f ns)" \
      $round $moved $earliest]
  }
  unset_propagated_clock [all_clocks]
}

# The kit's Liberty allows a fanout of 8 on every net, the clock nets
# included, so leaf clusters hold at most 8 sinks. Trunk buffers stand
# 400 um apart. At 200 um the register tree took 12 levels and its
# registers reached 3.3 ns at the slow corner. 600 um spread the free
# registers wider and 800 um was slower.
# The tree builder's default gave 634 tree nets a double-spacing rule.
# On the fourth placement global route then had not removed its overflow
# after 239 extra iterations and 45 minutes; with the rule taken off the
# same nets it reached zero overflow in 2 min 13 s (runs/fourth_flow.rst).
# The wider spacing only lowers the tree nets' coupling to their
# neighbours; slew and skew are judged on the extracted wires either way.
clone_clock_gates
detailed_placement

clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 400 -apply_ndr none
repair_clock_nets
split_wide_leaves 300
limit_clock_fanout 8

# The pad drove 1,000 um of wire to the roots, which took 0.73 ns with a
# 0.96 ns slew at the root buffers.
buffer_clock_root pad_core_clk

# Global route of the placed tree, with the global route stage's settings
detailed_placement
source flow/lodestar/route.tcl
global_route -congestion_iterations 50
global_route -start_incremental

# Sign-off's bar is 150 ps of clock-pin slew at typical on the extracted
# wires, and global route reads these nets short: a pacer row register
# driven by its gate read 0.153 ns at slow here and 173.6 ps at typical at
# sign-off, so the tree is repaired to 0.12 ns at slow. Leaves are split to
# 150 um. The repair runs before balancing, which then sees its buffers,
# and once more after it.
repair_clock_slew 0.12 150
refresh_clock_parasitics

# Gates more than 0.15 ns late move, a tap buffer is counted as 0.2 ns, and
# the SRAMs lead the earliest register by 0.2 ns.
balance_gated_branches [[[[ord::get_db_block] findInst pad_core_clk] findITerm p2c] getNet] 0.15 0.2 0.2 2
repeat_far_taps 250
puts "Clock buffers without loads removed: [remove_idle_taps]"
refresh_clock_parasitics
repair_clock_slew 0.12 150
move_clock_buffers_off_macros
detailed_placement
global_route -end_incremental
