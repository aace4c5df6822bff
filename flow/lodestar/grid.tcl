# Power grid

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and straps
# The two rings are 10 um wide and run side by side along each whole side,
# so on TopMetal2 (north and south) they keep the 5.0 um that TM2.bR asks
# beside a line wider than 5.0 um over a run of more than 50 um. VSS is
# the inner ring.
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 6.0
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset -starts_with GROUND \
  -connect_to_pads -connect_to_pad_layers TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 \
  -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 60.0 \
  -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM straps
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns. Metal5
# pairs every 16 um cross all three and rise to the TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells $macro_masters -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 6.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Joints to the VDD pads
# pdngen joins the ring to every pad's supply bus except the VDD pads
# themselves, whose TopMetal2 obstruction covers the spot it would use. A
# TopMetal2 strap from the outer (VDD) ring lands on the pad's own TopMetal2
# vdd pin instead, beside the VSS strap that pdngen brought to the same pad.
# On the north and south sides the ring is TopMetal2 already, on the east
# and west sides an array of TopVia2 joins it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
# A joint keeps 3.0 um from the other net's shapes on its layer. On
# TopMetal2 a shape that runs beside the 10 um joint for more than 50 um
# gets TM2.bR's 5.0 um instead.
set joint_width [dbu 10.0]
set joint_clearance [dbu 3.0]
set wide_clearance [dbu 5.0]
set wide_run [dbu 50.0]
set pin_margin [dbu 7.5]
set vdd_ring_inner [dbu [expr {$ring_offset + $ring_width + $ring_spacing}]]
set vdd_ring_middle [dbu [expr {$ring_offset + 1.5 * $ring_width + $ring_spacing}]]
set pin_reach [dbu 30.0]

proc joint_via {name rows columns} {
  global block tech top_metal1 top_metal2
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer $top_metal1
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer $top_metal2
  $params setXCutSize [dbu 0.9]
  $params setYCutSize [dbu 0.9]
  $params setXCutSpacing [dbu 1.06]
  $params setYCutSpacing [dbu 1.06]
  $params setXBottomEnclosure [dbu 0.5]
  $params setYBottomEnclosure [dbu 0.5]
  $params setXTopEnclosure [dbu 0.55]
  $params setYTopEnclosure [dbu 0.55]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  $via setViaParams $params
  return $via
}
set side_via [joint_via vdd_pad_joint 5 5]

# The joint's place along the pad: the widest stretch of the pad's pin that
# no shape of the given nets on the joint's layer crosses between the ring
# and the pad.
proc joint_span {corridor along layer nets width} {
  global block joint_clearance wide_clearance wide_run pin_margin
  lassign $corridor x0 y0 x1 y1
  set low [expr {$along eq "x" ? $x0 : $y0}]
  set high [expr {$along eq "x" ? $x1 : $y1}]
  set taken {}
  set wide_rule [expr {[$layer getName] eq "TopMetal2"}]
  foreach net $nets {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$wire getTechLayer]]
        }
        if {$layer ni $layers || ![overlap [box_of $wire] $corridor]} continue
        lassign [box_of $wire] wx0 wy0 wx1 wy1
        # the run beside the joint, which crosses the corridor
        set run [expr {$along eq "x" ? min($wy1, $y1) - max($wy0, $y0) : min($wx1, $x1) - max($wx0, $x0)}]
        set clearance [expr {$wide_rule && $run > $wide_run ? $wide_clearance : $joint_clearance}]
        lappend taken [expr {$along eq "x" ? $wx0 : $wy0}] [expr {$along eq "x" ? $wx1 : $wy1}] $clearance
      }
    }
  }
  set best {}
  set start [expr {$low + $pin_margin}]
  foreach {taken_low taken_high clearance} [concat [lsort -integer -stride 3 $taken] \
      [list [expr {$high - $pin_margin}] $high $joint_clearance]] {
    set free_high [expr {$taken_low - $clearance}]
    if {$free_high - $start >= $width &&
        ($best eq "" || $free_high - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start $free_high]
    }
    set start [expr {max($start, $taken_high + $clearance)}]
  }
  if {$best eq ""} { error "no room for a joint on [$layer getName] between the ring and the pad at $corridor" }
  # a 10 nm step keeps the strap and cut edges on the 5 nm grid
  set middle [expr {([lindex $best 0] + [lindex $best 1]) / 20 * 10}]
  return [list [expr {$middle - $width / 2}] [expr {$middle + $width / 2}]]
}

# Where the joint crosses a ring via that a VDD strap already has, that via
# joins it to the ring, and a second array beside it would break the
# TopVia2 spacing rules (TV2.a, TV2.b).
proc side_joint_via {joints x y} {
  global block side_via
  set clear [dbu 6.0]
  set footprint [list [expr {$x - $clear}] [expr {$y - $clear}] [expr {$x + $clear}] [expr {$y + $clear}]]
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [[$wire getBlockVia] getTopLayer] eq [[ord::get_db_tech] findLayer TopMetal2] &&
          [overlap [box_of $wire] $footprint]} {
        return
      }
    }
  }
  odb::dbSBox_create $joints $side_via $x $y STRIPE
}

set joints [odb::dbSWire_create [$block findNet VDD] ROUTED]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} continue
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {$y0 >= $core_y1} {
    set reach [list [expr {$core_y1 + $vdd_ring_inner}] [expr {$y0 + $pin_reach}]]
    lassign [joint_span [list $x0 [lindex $reach 0] $x1 [lindex $reach 1]] x \
      $top_metal2 VSS $joint_width] low high
    odb::dbSBox_create $joints $top_metal2 $low [lindex $reach 0] $high [lindex $reach 1] STRIPE
  } elseif {$y1 <= $core_y0} {
    set reach [list [expr {$y1 - $pin_reach}] [expr {$core_y0 - $vdd_ring_inner}]]
    lassign [joint_span [list $x0 [lindex $reach 0] $x1 [lindex $reach 1]] x \
      $top_metal2 VSS $joint_width] low high
    odb::dbSBox_create $joints $top_metal2 $low [lindex $reach 0] $high [lindex $reach 1] STRIPE
  } elseif {$x0 >= $core_x1} {
    set reach [list [expr {$core_x1 + $vdd_ring_inner}] [expr {$x0 + $pin_reach}]]
    lassign [joint_span [list [lindex $reach 0] $y0 [lindex $reach 1] $y1] y \
      $top_metal2 VSS $joint_width] low high
    odb::dbSBox_create $joints $top_metal2 [lindex $reach 0] $low [lindex $reach 1] $high STRIPE
    side_joint_via $joints [expr {$core_x1 + $vdd_ring_middle}] [expr {($low + $high) / 2}]
  } else {
    set reach [list [expr {$x1 - $pin_reach}] [expr {$core_x0 - $vdd_ring_inner}]]
    lassign [joint_span [list [lindex $reach 0] $y0 [lindex $reach 1] $y1] y \
      $top_metal2 VSS $joint_width] low high
    odb::dbSBox_create $joints $top_metal2 [lindex $reach 0] $low [lindex $reach 1] $high STRIPE
    side_joint_via $joints [expr {$core_x0 - $vdd_ring_middle}] [expr {($low + $high) / 2}]
  }
}

# Joints to the north and south VSS pads
# There the VDD ring runs between the VSS ring and the pads, and pdngen
# stops the VSS pad straps 2 um short of it, so these two pads would reach
# the core only through the pad ring's own rails. A TopMetal1 strap runs
# under the VDD ring from the pad's TopMetal1 vss rail to the VSS ring and
# meets the ring through an array of TopVia2. It lands on the rail rather
# than on the TopMetal2 pad strap because a VDD TopMetal1 strap of the core
# passes under the south pad strap. At 20 um the two pads carry about as
# much current as the VDD pads on the same sides, and the strap stays under
# the 30 um at which TopMetal1 needs slits.
set vss_ring_inner [dbu $ring_offset]
set vss_ring_middle [dbu [expr {$ring_offset + 0.5 * $ring_width}]]
set vss_joint_width [dbu 20.0]
set vss_via [joint_via vss_pad_joint 5 10]
set vss_joints [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVss"} continue
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set rails {}
  foreach geometry [[$inst findITerm vss] getGeometries] {
    lassign $geometry layer rect
    if {$layer eq $top_metal1} { lappend rails [box_of $rect] }
  }
  if {$y0 >= $core_y1} {
    set rail [lindex [lsort -integer -index 1 $rails] 0]
    set ring_edge [expr {$core_y1 + $vss_ring_inner}]
    set ring_y [expr {$core_y1 + $vss_ring_middle}]
    lassign [joint_span [list $x0 $ring_edge $x1 $y0] x $top_metal1 {VDD VSS} \
      $vss_joint_width] low high
    odb::dbSBox_create $vss_joints $top_metal1 $low $ring_edge $high [lindex $rail 3] STRIPE
  } elseif {$y1 <= $core_y0} {
    set rail [lindex [lsort -integer -decreasing -index 3 $rails] 0]
    set ring_edge [expr {$core_y0 - $vss_ring_inner}]
    set ring_y [expr {$core_y0 - $vss_ring_middle}]
    lassign [joint_span [list $x0 $y1 $x1 $ring_edge] x $top_metal1 {VDD VSS} \
      $vss_joint_width] low high
    odb::dbSBox_create $vss_joints $top_metal1 $low [lindex $rail 1] $high $ring_edge STRIPE
  } else {
    continue
  }
  odb::dbSBox_create $vss_joints $vss_via [expr {($low + $high) / 2}] $ring_y STRIPE
}
