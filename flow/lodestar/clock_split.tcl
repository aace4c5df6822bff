# Clock leaf nets with slow edges at far sinks
#
# The tree builder sizes its leaf clusters by sink count, so where a clock's
# registers lie far apart (the line transmit output registers beside their
# pads, config_port's queue entries) one leaf buffer drives sinks up to
# several hundred um away. The wire's resistance then slows the edge at the
# far clock pins: after the third route's tree, 76 register clock pins read
# over 150 ps at the slow corner on placement parasitics (worst 284 ps at
# line_tx's ltx_data[14], behind a buf_16 whose own output edge was 63 ps),
# and the second route's sign-off run read up to 341 ps at typical against
# its 150 ps limit.
#
# split_slow_clock_nets takes the register clock pins whose slew is over
# the limit at the loaded corners and, for each group of them and their
# neighbours within the radius, places a copy of the leaf buffer at the
# group's centre, driven from the same net as the original, so that the
# group keeps the same number of tree levels. Where the upstream net has
# no room left under the fanout limit, the copy is driven by the original
# buffer instead. A copy whose group centre lies on a macro goes to the
# group's seed pin. Timing must be loaded with propagated clocks and
# parasitics; the resizer estimates the changed nets again from placement.
# Returns the number of copies, which are named clkbuf_split_N.

proc split_slow_clock_nets {limit_ns radius_um max_fanout} {
  set block [ord::get_db_block]
  set radius [ord::microns_to_dbu $radius_um]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  # Slow clock pins, by the odb net that reaches them
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit_ns} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict lappend slow [$net getName] $iterm
  }

  set copies 0
  set skipped 0
  dict for {net_name far} $slow {
    set net [$block findNet $net_name]
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      puts "clock split: $net_name is not driven by a tree buffer, left as it is"
      incr skipped
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    set input_net [[$source findITerm A] getNet]
    lassign [$driver getAvgXY] ok driver_x driver_y

    set places [dict create]
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      dict set places $iterm [list $x $y]
    }
    set unassigned $sinks
    while {[llength $far]} {
      # The far pin that is furthest from the driver seeds a group.
      set seed ""
      set seed_distance -1
      foreach iterm $far {
        lassign [dict get $places $iterm] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $seed_distance} {
          set seed $iterm
          set seed_distance $distance
        }
      }
      lassign [dict get $places $seed] seed_x seed_y
      set group {}
      foreach iterm $unassigned {
        lassign [dict get $places $iterm] x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius && [llength $group] < $max_fanout} {
          lappend group $iterm
        }
      }
      if {[lsearch -exact $group $seed] < 0} {
        lappend group $seed
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [dict get $places $iterm] x y
        incr sum_x $x
        incr sum_y $y
        set unassigned [lsearch -all -inline -not -exact $unassigned $iterm]
        set far [lsearch -all -inline -not -exact $far $iterm]
      }
      set n [llength $group]

      # The copy hangs on the upstream net where the fanout limit allows.
      set feed $input_net
      if {[llength [$input_net getITerms]] - 1 + 1 > $max_fanout} {
        set feed $net
      }
      set name clkbuf_split_$copies
      set copy [odb::dbInst_create $block $master $name]
      set width [$master getWidth]
      set height [$master getHeight]
      # At the group's centre, or at its seed where the centre lies on a
      # macro
      set x [expr {$sum_x / $n}]
      set y [expr {$sum_y / $n}]
      foreach macro $macros {
        if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
          set x $seed_x
          set y $seed_y
          break
        }
      }
      $copy setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block clknet_split_$copies]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $feed
      [$copy findITerm X] connect $copy_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      puts "clock split: $name ([$master getName]) on [expr {$feed eq $net ? "$net_name" : [$input_net getName]}] drives $n sinks of $net_name"
      incr copies
    }
  }
  puts "clock split: [dict size $slow] nets with clock pins over $limit_ns ns, $copies buffer copies, $skipped nets left"
  return $copies
}
