# Feed points of the core supplies for signoff's IR drop analysis: one on
# each core supply pad, where the grid's strap lands on the pad's own
# supply pin. Prints the [power] sources lines of signoff/lodestar.toml.
source flow/common.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

foreach {net_name master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set net [$block findNet $net_name]
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set pad [box_of [$inst getBBox]]
    set best {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
        lassign [box_of $wire] x0 y0 x1 y1
        lassign $pad px0 py0 px1 py1
        set ox0 [expr {max($x0, $px0)}]
        set oy0 [expr {max($y0, $py0)}]
        set ox1 [expr {min($x1, $px1)}]
        set oy1 [expr {min($y1, $py1)}]
        if {$ox0 >= $ox1 || $oy0 >= $oy1} continue
        set area [expr {double($ox1 - $ox0) * ($oy1 - $oy0)}]
        if {$best eq "" || $area > [lindex $best 0]} {
          set best [list $area [expr {($ox0 + $ox1) / 2}] [expr {($oy0 + $oy1) / 2}]]
        }
      }
    }
    if {$best eq ""} { error "no TopMetal2 strap of $net_name lands on [$inst getName]" }
    lappend points [format {["TopMetal2", %.2f, %.2f]} [um [lindex $best 1]] [um [lindex $best 2]]]
  }
  if {[llength $points] != 4} { error "$net_name has [llength $points] pads, not 4" }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
