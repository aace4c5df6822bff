# Clock trees, built level by level from the placement
#
# The two lowest levels are built here, by place, for every clock:
#
#   level  driver                         loads, at most          group span
#   0      leaf buffer: sg13g2_buf_4 up   8 register clock pins   200 um free,
#          to 120 um, buf_8 to 250 um,                            400 um gated
#          buf_16 beyond
#   1      gated: a copy of the clock     3 leaf buffers          150 um
#          gate at the group's centre
#          free: sg13g2_buf_8             8 leaf buffers          300 um
#
# Groups are formed by cutting a set of pins across the longer side of its
# bounding box into parts of near equal count (groups.tcl), and no group of
# these levels spans an SRAM row. A clock gate thus drives only leaf
# buffers beside it, and a gated register is as deep as a free one.
#
# Above level 1, core_clk's tree is the tree builder's H-tree from the pad
# (clock_tree_synthesis, buf_8 and buf_16, no dummy loads), whose sinks are
# the level-1 inputs, the gates and the SRAM clock pins, clustered by 8
# within 300 um. The SRAM pins are thus two levels ahead of the registers.
# The pad then gets its two buf_16 root buffers. lrx_clk, trib_clk and tck
# reach their trees through the test clock muxes, and their levels go on
# here until at most 8 loads are left for a buf_16 beside the mux. Each
# mux's core_clk input is joined to the core_clk tree net whose arrival
# brings its registers nearest the core_clk mean in the test modes.
# Clock-pin slew is then repaired on the global route.
#
# Release 1.1 used the tree builder for every level, under every gate, with
# balancing and repair passes after it: 4,156 clock buffers, 3,851 of them
# buf_16, and 37.19 mW of clock-tree power (runs/release_1_1.rst).

source flow/lodestar/groups.tcl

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

# An inverter on a clock net drives registers that take the falling edge
# (jtag_tap's tdo register), so it stands in for a leaf buffer.
proc is_clock_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc is_clock_mux {inst} {
  string match sg13g2_mux2* [[$inst getMaster] getName]
}

proc late_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Index of the band between SRAM rows that a pin lies in
proc slab_of {iterm} {
  global slab_cuts
  set y [lindex [location_of $iterm] 1]
  set slab 0
  foreach cut $slab_cuts { if {$cut < $y} { incr slab } }
  return $slab
}

proc split_by_slab {iterms} {
  set slabs [dict create]
  foreach iterm $iterms { dict lappend slabs [slab_of $iterm] $iterm }
  dict values $slabs
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer of the given master at the centre of a group of pins, fed from
# the given net, taking the group over
proc buffer_group {master name input group} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [new_clock_net ${name}_net]
  [$buffer findITerm A] connect $input
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm X] connect $output
  lassign [group_centre $group] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc new_clock_buffer {name x y input {master sg13g2_buf_16}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [new_clock_net ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Leaf buffer by the group's span: a buf_4 up to 120 um, a buf_8 up to
# 250 um and a buf_16 beyond, which only gated leaves reach.
proc leaf_master {group} {
  set span [load_span $group]
  expr {$span <= [dbu 120] ? "sg13g2_buf_4" : $span <= [dbu 250] ? "sg13g2_buf_8" : "sg13g2_buf_16"}
}

# The tree builder can drop a sink: in one trial a gate copy's clock pin
# was left with no net. Each such pin is joined to the net of the nearest
# sink that kept one, and the count is printed.
proc reconnect_dropped_sinks {sinks} {
  set kept {}
  set dropped {}
  foreach iterm $sinks {
    if {[$iterm getNet] eq "NULL"} { lappend dropped $iterm } else { lappend kept $iterm }
  }
  foreach iterm $dropped {
    lassign [location_of $iterm] x y
    set best ""
    set best_distance 0
    foreach other $kept {
      lassign [location_of $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    $iterm connect [$best getNet]
  }
  puts "Sinks dropped by the tree builder and joined to their nearest neighbour's net: [llength $dropped]"
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

# Level 0 and 1 under every clock gate: its registers in leaf groups, each
# with a buf_4, and its leaf buffers in groups of four, each with a copy of
# the gate at the group's centre. The original gate takes the first group.
proc build_gated_leaves {} {
  global leaf_count
  set block [ord::get_db_block]
  set gates [lmap inst [$block getInsts] { if {![is_clock_gate $inst]} continue; set inst }]
  set copies 0
  set leaves 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set leaf_inputs {}
    foreach slab [split_by_slab [loads_of $output]] {
      foreach group [group_pins $slab 8 [dbu 400]] {
        lappend leaf_inputs [buffer_group [leaf_master $group] clkbuf_leaf_[incr leaf_count] $output $group]
        incr leaves
      }
    }
    set groups {}
    foreach slab [split_by_slab $leaf_inputs] {
      lappend groups {*}[group_pins $slab 3 [dbu 150]]
    }
    set index 0
    foreach group $groups {
      if {[incr index] == 1} {
        lassign [group_centre $group] x y
        $gate setLocation $x $y
        continue
      }
      set name [$gate getName]_copy_[incr copies]
      copy_clock_cell $gate [$gate getMaster] $name ${name}_clock $group
    }
  }
  puts "Gated registers: $leaves leaf buffers under [llength $gates] clock gates and $copies gate copies"
}

# Level at which a load of a root net is driven, counted from the leaf
# buffers at 0: a register or other cell at 0, an SRAM clock pin or a clock
# inverter at 1 (beside the leaf buffers' inputs), a clock gate at 2, and a test clock mux
# input one above the root buffer of the tree behind its mux.
proc load_level {iterm} {
  global mux_levels
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return 1 }
  if {[is_clock_inverter $inst]} { return 1 }
  if {[is_clock_gate $inst]} { return 2 }
  if {[is_clock_mux $inst] && [dict exists $mux_levels [$inst getName]]} {
    return [dict get $mux_levels [$inst getName]]
  }
  return 0
}

# The levels of one clock from its root net. Loads are taken level by
# level: the groups of a level are buffered and the buffers' inputs join
# the loads of the next level, until at most eight loads are left and no
# load waits for a higher level. The last loads stay on the root net, and
# the level at which they are driven is returned.
proc build_clock_levels {root prefix {top ""}} {
  set waiting [dict create]
  foreach iterm [loads_of $root] { dict lappend waiting [load_level $iterm] $iterm }
  set spans {0 200 1 300 2 700}
  set level 0
  set items {}
  set counts {}
  while {1} {
    if {[dict exists $waiting $level]} {
      lappend items {*}[dict get $waiting $level]
      dict unset waiting $level
    }
    if {$level eq $top} break
    if {[llength $items] <= 8 && [dict size $waiting] == 0} break
    set span [expr {[dict exists $spans $level] ? [dict get $spans $level] : 100000}]
    set groups [expr {$level <= 1 ? [concat {*}[lmap slab [split_by_slab $items] { list {*}[group_pins $slab 8 [dbu $span]] }]] : [group_pins $items 8 [dbu $span]]}]
    set next {}
    set index 0
    foreach group $groups {
      set master [expr {$level == 0 ? [leaf_master $group] : $level == 1 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
      lappend next [buffer_group $master clkbuf_${prefix}_l${level}_[incr index] $root $group]
    }
    lappend counts "level $level: [llength $groups]"
    set items $next
    incr level
  }
  puts "Clock $prefix: [join $counts {, }], [llength $items] loads on the root net at level $level"
  return $level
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

# Index of the group whose centre lies nearest to a point
proc nearest_group {groups x y} {
  set distances [lmap group $groups {
    lassign [group_centre $group] group_x group_y
    expr {abs($group_x - $x) + abs($group_y - $y)}
  }]
  lsearch -exact $distances [lindex [lsort -integer $distances] 0]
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
    if {![is_clock_buffer $inst] && ![is_clock_gate $inst]} {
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
      set net [[$inst getFirstOutput] getNet]
      if {$net eq "NULL"} break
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


# Clock muxes of the test modes: the mux2 cells whose functional input
# comes straight from a clock pad
proc clock_muxes {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_mux $inst]} continue
    set net [[$inst findITerm A0] getNet]
    if {$net eq "NULL"} continue
    set driver [clock_driver $net]
    if {$driver eq "" || ![is_pad [[$driver getInst] getMaster]]} continue
    if {[[$inst findITerm X] getNet] eq "NULL"} continue
    lappend found $inst
  }
  return $found
}

proc mux_clock_name {mux} {
  set driver [clock_driver [[$mux findITerm A0] getNet]]
  set name [[$driver getInst] getName]
  if {![string match pad_* $name]} { error "clock mux [$mux getName] is not fed by a pad" }
  string range $name 4 end
}

# In the test modes each test clock mux puts core_clk on another clock's
# tree, which lies below the mux as deep as its own levels, so its
# registers came up to 1.77 ns off the core_clk registers there when the
# mux input hung at the H-tree's sinks. Each mux's core_clk input is
# therefore joined to the net on its path up core_clk's tree whose arrival,
# plus the mux and the tree below it, comes nearest to the core_clk
# registers' mean, timed at slow on placement estimates.
proc attach_test_muxes {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set core {}
  foreach pin [all_registers -clock_pins] {
    if {[get_name [lindex [get_property $pin clocks] 0]] eq "core_clk"} {
      lappend core [get_property $pin arrival_max_rise]
    }
  }
  set target [mean $core]
  foreach mux [clock_muxes] {
    set output [[$mux findITerm X] getNet]
    set below [mean [lmap iterm [mux_register_pins $output] { late_arrival $iterm }]]
    set branch [expr {$below - [late_arrival [$mux findITerm X]] + 0.2}]
    set best ""
    set best_error 0
    set net [[$mux findITerm A1] getNet]
    while {1} {
      set driver [clock_driver $net]
      if {$driver eq ""} break
      set error [expr {abs([late_arrival $driver] + $branch - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
      if {![is_clock_buffer [$driver getInst]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect $best
    puts [format "Test clock mux %s: core_clk input on %s, %.3f ns off the mean" \
      [mux_clock_name $mux] [$best getName] $best_error]
  }
  unset_propagated_clock [all_clocks]
}

# Register clock pins below a net, through buffers and gates
proc mux_register_pins {net} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] || [is_clock_gate $inst]} {
      set next [[$inst getFirstOutput] getNet]
      if {$next ne "NULL"} { lappend found {*}[mux_register_pins $next] }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found $iterm
    }
  }
  return $found
}

# Step 1: bands between the SRAM rows
set slab_cuts {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend slab_cuts [$box yMin] [$box yMax]
}
set slab_cuts [lsort -integer -unique $slab_cuts]
set leaf_count 0

# Step 2: leaf buffers and gate copies under every clock gate
build_gated_leaves

# Step 3: the trees behind the test clock muxes, each ending in a buf_16
# beside its mux
set mux_levels [dict create]
foreach mux [clock_muxes] {
  set name [mux_clock_name $mux]
  set output [[$mux findITerm X] getNet]
  set level [build_clock_levels $output $name]
  buffer_group sg13g2_buf_16 clkbuf_${name}_root $output [loads_of $output]
  dict set mux_levels [$mux getName] [expr {$level + 2}]
}

# Step 4: core_clk's free registers in leaf groups and level-1 groups. The
# level-1 buffers, the gates, the SRAM clock pins and the test clock muxes'
# inputs are then the sinks of the tree builder's H-tree from the pad, all
# of them treated as macro sinks, in clusters of up to 8 within 300 um.
# The pad is then buffered at the pad and half way to the H-tree's root:
# it drove 1,000 um of wire to the roots, which took 0.73 ns with a 0.96 ns
# slew at the root buffers.
set core_root [[[[ord::get_db_block] findInst pad_core_clk] findITerm p2c] getNet]
build_clock_levels $core_root core 2
set core_sinks [loads_of $core_root]
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 300 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 400 -apply_ndr none -dont_use_dummy_load -clk_nets [list [$core_root getName]]
reconnect_dropped_sinks $core_sinks
buffer_clock_root pad_core_clk
attach_test_muxes
limit_clock_fanout 8

# Step 5: clock buffers off the macros, legalized, and the tree routed
# with the global route stage's settings
move_clock_buffers_off_macros
detailed_placement
source flow/lodestar/route.tcl
global_route -congestion_iterations 50
global_route -start_incremental

# Step 6: clock-pin slew on the global route, against 0.12 ns at slow.
# Sign-off's bar is 150 ps at typical on the extracted wires, and global
# route reads these nets short: a pacer row register driven by its gate
# read 0.153 ns at slow here and 173.6 ps at typical at sign-off in the
# sixth flow. Drivers with a pin over it are buffered or copied by span.
repair_clock_slew 0.12 150
move_clock_buffers_off_macros
detailed_placement
global_route -end_incremental
