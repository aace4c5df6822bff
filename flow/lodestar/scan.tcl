# Scan stitching by placement
#
# Eight chains run from the tin_data pads to the scan inputs of the
# scan_out_mux cells in front of the tout_data pads. The flops were swapped
# for scan flops at the floorplan; here, after global placement, each clock
# domain's flops are put in order along a serpentine through the core.
#
# In functional mode the timer still checks every scan data pin, so a chain
# may only step between clocks that the constraints bound against each
# other. Each chain therefore starts and ends with a group of trib_clk
# flops, which meet the tin_data and tout_data budgets, and the lrx_clk and
# tck flops sit between core_clk flops. In test mode the clock muxes put
# core_clk on every tree, so no other lockup latch is needed.
#
# The TAP's TDO register is the one falling-edge flop. A lockup latch,
# open while the tck tree is low, sits in front of it, so that it takes the
# bit its rising-edge neighbour held before the edge.
#
# The first stage of a synchronizer is always followed by its own second
# stage, so that it feeds no other flop and never ends a chain.

set scan_chain_count 8
set scan_flop_pattern sg13g2_sdfrbp*
set scan_lockup_master sg13g2_dllrq_1
set scan_band_height 30.0

proc scan_pad_net {port pin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![is_pad [$inst getMaster]]} continue
    set inner [$inst findITerm $pin]
    if {$inner eq "NULL" || [$inner getNet] eq "NULL"} { error "pad [$inst getName] has no $pin net" }
    return [$inner getNet]
  }
  error "no pad on port $port"
}

proc scan_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return $iterm
}

proc scan_location {inst} {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# The instance at the head of a flop's clock net, past buffers, inverters
# and clock gates, and whether the clock arrives inverted
proc clock_root {net} {
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return [list [$net getName] $inverted] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master]} { return [list [$inst getName] $inverted] }
    if {[string match sg13g2_inv* $master]} { set inverted [expr {!$inverted}] }
    set net [[scan_iterm $inst [expr {[string match *lgcp* $master] ? "CLK" : "A"}]] getNet]
  }
}

# Units in serpentine order: bands across the core, x forward in even
# bands and backward in odd ones
proc serpentine {units} {
  global scan_band_height
  lassign [box_of [[ord::get_db_block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set band [dbu $scan_band_height]
  set keyed {}
  foreach unit $units {
    lassign [scan_location [lindex $unit 0]] x y
    set row [expr {($y - $core_y0) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? $core_x1 - $x : $x - $core_x0}] $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

proc flop_count {units} {
  set count 0
  foreach unit $units { incr count [llength $unit] }
  return $count
}

# Consecutive groups of units of nearly equal flop counts
proc split_units {units groups} {
  set total [flop_count $units]
  set result {}
  set group {}
  set filled 0
  foreach unit $units {
    lappend group $unit
    incr filled [llength $unit]
    if {$filled >= round(double($total) * ([llength $result] + 1) / $groups) &&
        [llength $result] < $groups - 1} {
      lappend result $group
      set group {}
    }
  }
  lappend result $group
  return $result
}

proc stitch_scan_chains {chain_file} {
  global scan_chain_count scan_flop_pattern scan_lockup_master
  set block [ord::get_db_block]

  # Flops by clock domain
  set domains [dict create core_clk {} lrx_clk {} trib_clk {} tck {}]
  set roots [dict create pad_core_clk core_clk core.lrx_clock_mux.mux_cell lrx_clk \
    core.trib_clock_mux.mux_cell trib_clk core.tck_clock_mux.mux_cell tck]
  set flops {}
  set falling {}
  foreach inst [$block getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    lassign [clock_root [[scan_iterm $inst CLK] getNet]] root inverted
    if {![dict exists $roots $root]} { error "[$inst getName] is clocked from $root" }
    if {$inverted} {
      lappend falling $inst
    } else {
      dict set flops [$inst getName] [list $inst [dict get $roots $root]]
    }
  }
  if {[llength $falling] != 1} {
    error "expected one falling-edge flop, found [llength $falling]: [lmap flop $falling {$flop getName}]"
  }
  set falling [lindex $falling 0]

  # Synchronizer pairs stay together.
  dict for {name entry} $flops {
    lassign $entry inst domain
    if {[string first sync_stage2 $name] >= 0} continue
    if {[string first sync_stage1 $name] >= 0} {
      set partner [string map {sync_stage1 sync_stage2} $name]
      if {![dict exists $flops $partner]} { error "synchronizer flop $name has no second stage" }
      lassign [dict get $flops $partner] partner_inst partner_domain
      if {$partner_domain ne $domain} { error "synchronizer $name spans $domain and $partner_domain" }
      dict lappend domains $domain [list $inst $partner_inst]
    } else {
      dict lappend domains $domain [list $inst]
    }
  }
  set chained [expr {1 + [flop_count [concat {*}[dict values $domains]]]}]
  if {$chained != [dict size $flops] + 1} {
    error "[expr {[dict size $flops] + 1 - $chained}] synchronizer second stages have no first stage"
  }
  dict for {domain units} $domains { dict set domains $domain [serpentine $units] }

  # Chain ends: trib_clk groups. Middle segments: lrx_clk, and the lockup
  # latch, the TDO flop and the other tck flops.
  set ends [split_units [dict get $domains trib_clk] [expr {2 * $scan_chain_count}]]
  set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_master] scan_lockup_latch]
  lassign [scan_location $falling] fx fy
  $lockup setLocation $fx $fy
  $lockup setPlacementStatus PLACED
  set segments [list [dict get $domains lrx_clk] \
    [concat [list [list $lockup $falling]] [dict get $domains tck]]]

  # Core flops are cut into chains twice: once evenly, to find the chain
  # nearest each segment, then again with room for the segments.
  set core [dict get $domains core_clk]
  set target [expr {double([dict size $flops] + 1) / $scan_chain_count}]
  set hosts {}
  foreach segment $segments {
    set xs 0
    set ys 0
    foreach unit $segment {
      lassign [scan_location [lindex $unit end]] x y
      incr xs $x
      incr ys $y
    }
    set cx [expr {$xs / [llength $segment]}]
    set cy [expr {$ys / [llength $segment]}]
    set nearest 0
    set best inf
    set index 0
    foreach unit $core {
      lassign [scan_location [lindex $unit 0]] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    lappend hosts [expr {min($scan_chain_count - 1,
      int(double([flop_count [lrange $core 0 $nearest]]) / [flop_count $core] * $scan_chain_count))}]
  }
  set sizes {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set size [expr {$target - [flop_count [lindex $ends $chain]] \
      - [flop_count [lindex $ends [expr {$scan_chain_count + $chain}]]]}]
    foreach segment $segments host $hosts {
      if {$host == $chain} { set size [expr {$size - [flop_count $segment]}] }
    }
    lappend sizes $size
  }
  set cores {}
  set group {}
  set filled 0
  set bound 0.0
  foreach unit $core {
    lappend group $unit
    incr filled [llength $unit]
    if {[llength $cores] < $scan_chain_count - 1 && $filled >= $bound + [lindex $sizes [llength $cores]]} {
      set bound [expr {$bound + [lindex $sizes [llength $cores]]}]
      lappend cores $group
      set group {}
    }
  }
  lappend cores $group

  # Each segment goes in at the host chain's core flop nearest to it,
  # never first or last.
  set chains {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set middle [lindex $cores $chain]
    foreach segment $segments host $hosts {
      if {$host != $chain} continue
      lassign [scan_location [lindex $segment 0 end]] sx sy
      set nearest 1
      set best inf
      for {set index 1} {$index < [llength $middle] - 1} {incr index} {
        lassign [scan_location [lindex $middle $index 0]] x y
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      set middle [linsert $middle $nearest {*}$segment]
    }
    set units [concat [lindex $ends $chain] $middle [lindex $ends [expr {$scan_chain_count + $chain}]]]
    lappend chains [concat {*}$units]
  }

  # Wiring
  set scan_enable [scan_pad_net scan_en p2c]
  set tie_high NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
      set tie_high [[scan_iterm $inst L_HI] getNet]
      break
    }
  }
  if {$tie_high eq "NULL"} { error "no tie-high cell for the lockup latch reset" }
  [scan_iterm $lockup RESET_B] connect $tie_high
  set inverter [[net_driver [[scan_iterm $falling CLK] getNet]] getInst]
  if {![string match sg13g2_inv* [[$inverter getMaster] getName]]} {
    error "[$falling getName] is not clocked through an inverter"
  }
  set tck_tree [[scan_iterm $inverter A] getNet]
  [scan_iterm $lockup GATE_N] connect $tck_tree
  foreach pin {VDD VSS} { [scan_iterm $lockup $pin] connect [$block findNet $pin] }

  set stream [open $chain_file w]
  puts $stream "# Scan chains of the placed design, written by flow/lodestar/scan.tcl."
  puts $stream "# The lockup latch [$lockup getName] stands in front of [$falling getName]."
  puts $stream "# chain, scan input port, scan output port, length, then one flop a line, first to last"
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set previous [scan_pad_net tin_data\[$index\] p2c]
    set length 0
    set names {}
    foreach inst [lindex $chains $index] {
      if {$inst eq $lockup} {
        [scan_iterm $inst D] connect $previous
      } else {
        [scan_iterm $inst SCE] connect $scan_enable
        [scan_iterm $inst SCD] connect $previous
        incr length
        lappend names [$inst getName]
      }
      set previous [[scan_iterm $inst Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [scan_iterm $inst Q] connect $previous
      }
    }

    # The chain's end lands on the scan input of the tout_data mux.
    set driver [net_driver [scan_pad_net tout_data\[$index\] c2p]]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_mux2_2"} {
      error "tout_data\[$index\] is not driven by a scan output mux"
    }
    set scan_input [scan_iterm [$driver getInst] A1]
    $scan_input disconnect
    $scan_input connect $previous
    set last [lindex $names end]
    if {[string first sync_stage1 $last] >= 0} { error "chain $index ends on the synchronizer stage $last" }
    puts $stream "chain $index tin_data\[$index\] tout_data\[$index\] $length"
    foreach name $names { puts $stream $name }
    puts "scan chain $index: $length flops"
  }
  close $stream
}
