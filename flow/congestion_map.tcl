# Picture of where the global routes run: guide cells on the vertical
# layers per 50 um tile, against those layers' tracks left after the
# routing adjustment. Guides cover a little more than the routes, so the
# map ranks regions and does not measure overflow.
source flow/common.tcl

read_kit
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]

# Tile capacity in guide cells
set gcell [dbu 7.2]
set tile_cells 7
set vertical_layers {}
set capacity 0.0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $layer_adjustment $name] || [$layer getDirection] ne "VERTICAL"} continue
  lappend vertical_layers $name
  set tracks [expr {7.2 / ([$layer getPitch] / double($units))}]
  set capacity [expr {$capacity + $tracks * (1.0 - [dict get $layer_adjustment $name])}]
}
set capacity [expr {$capacity * $tile_cells * $tile_cells}]

set demand {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $vertical_layers} continue
    lassign [box_of [$guide getBox]] x0 y0 x1 y1
    for {set x [expr {$x0 / $gcell}]} {$x < $x1 / $gcell} {incr x} {
      for {set y [expr {$y0 / $gcell}]} {$y < $y1 / $gcell} {incr y} {
        dict incr demand [expr {$x / $tile_cells}],[expr {$y / $tile_cells}]
      }
    }
  }
}

set boxes [file rootname $::env(IMAGE)].boxes
set stream [open $boxes w]
puts $stream "die [box_of [$block getDieArea]]"
set levels {0.3 0.5 0.7 0.85 1.0}
dict for {key count} $demand {
  lassign [split $key ,] x y
  set use [expr {$count / $capacity}]
  set level [llength [lmap limit $levels { if {$use > $limit} { set limit } else continue }]]
  set side [expr {$tile_cells * $gcell}]
  puts $stream "heat$level [expr {$x * $side}] [expr {$y * $side}] [expr {($x + 1) * $side}] [expr {($y + 1) * $side}]"
}
foreach inst [macro_instances] { puts $stream "frame [box_of [$inst getBBox]]" }
puts $stream "frame [keepout_box]"
close $stream

exec klayout -b -r flow/layout_image.py -rd BOXES=$boxes -rd IMAGE=$::env(IMAGE) \
  -rd UNITS=$units -rd SIZE=600
file delete $boxes
