# Floorplan of the chip: core, pad ring, SRAM rows and keep-out

set block [ord::get_db_block]

# Core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_pad $master]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_share [expr {1.0 - $keepout_fraction ** 2}]
set core_side [expr {sqrt(($cell_area + $macro_area) / ($start_utilization * $free_share))}]
lassign $frozen_core core_width core_height
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (frozen), %.2f x %.2f um at %.0f%%" \
  $cell_area $macro_area $core_width $core_height [snap $core_side $site_width] \
  [snap $core_side $row_height] [expr {100 * $start_utilization}]]

# Pad order

# Pads run west to east on the north and south rows and south to north on
# the east and west rows. Each side has its core supply pair in the middle.
proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits $name\[$bit\] }
  return $bits
}

set pad_order [dict create \
  north [list {*}[bus tout_data 0 7] tout_sync tout_valid trib_clk \
           @pad_vdd_north @pad_vss_north \
           core_clk rst_n test_mode scan_en tck tms tdi tdo @pad_iovdd @pad_iovss] \
  east  [list {*}[bus lrx_data 0 7] lrx_sof @pad_vdd_east @pad_vss_east lrx_clk \
           {*}[bus lrx_data 8 15]] \
  south [list {*}[bus ltx_data 0 7] ltx_sof @pad_vdd_south @pad_vss_south ltx_clk \
           {*}[bus ltx_data 8 15]] \
  west  [list {*}[bus tin_data 0 3] tin_sync @pad_vdd_west @pad_vss_west tin_valid \
           {*}[bus tin_data 4 7]]]

# Die size: the core with its ring channel, or the longest pad row,
# whichever is larger. A pad row keeps 40 um spare, so that no two pads
# abut and the supply pads get a filler between them.
set longest_row 0
foreach side {north east south west} {
  set longest_row [expr {max($longest_row, [llength [dict get $pad_order $side]])}]
}
set pad_limited [expr {$longest_row * $pad_width + 2 * ($io_offset + $pad_length) + 40.0}]
set core_limited [expr {max($core_width, $core_height) + 2 * ($io_offset + $pad_length + $ring_channel)}]
set die_side [snap [expr {max($pad_limited, $core_limited)}] 1.0]
if {$die_side != $frozen_die} { error "die of $die_side um, not the frozen $frozen_die um" }
set core_x0 [snap [expr {($die_side - $core_width) / 2}] $site_width]
set core_y0 [snap [expr {($die_side - $core_height) / 2}] $row_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

# Tracks on the cells' grid for Metal1 to Metal5, the platform's above.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Supply nets: core cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

source flow/lodestar/pads.tcl

# Keep-out for the process monitor
set keepout_side [snap [expr {$core_width * $keepout_fraction}] $row_height]
set keepout [list [dbu [expr {$core_x0 + $core_width - $keepout_side}]] \
                  [dbu [expr {$core_y0 + $core_height - $keepout_side}]] \
                  [dbu [expr {$core_x0 + $core_width}]] \
                  [dbu [expr {$core_y0 + $core_height}]]]
foreach key {keepout_x0 keepout_y0 keepout_x1 keepout_y1} value $keepout {
  odb::dbIntProperty_create $block $key $value
}
odb::dbBlockage_create $block {*}$keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# Corridors
# Each corridor between the SRAM rows is sized from the synthesized area
# of the units that it holds, at 60% density. Synthesis keeps the unit in
# the names of flip-flops only, so the unnamed gates are shared out in
# proportion. The plan's heights are the least a corridor gets.
set corridor_units {
  ingress {framer_monitor store_writer justification positioner ingress_fifo trib_rx}
  egress {deframer pacer error_counters line_rx_fifo line_rx}
}
set corridor_least {ingress 260.0 egress 220.0}
set corridor_density 0.6
set south_band 100.0

set unit_area {}
set named_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set parts [split [$inst getName] .]
  if {[llength $parts] < 3 || [lindex $parts 0] ne "core"} continue
  set unit [lindex $parts 1]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  set named_area [expr {$named_area + $area}]
}
set gate_share [expr {$named_area > 0 ? $cell_area / $named_area : 1.0}]
set corridor {}
dict for {name units} $corridor_units {
  set area 0.0
  foreach unit $units {
    if {[dict exists $unit_area $unit]} { set area [expr {$area + [dict get $unit_area $unit]}] }
  }
  set height [expr {$area * $gate_share / ($corridor_density * $core_width)}]
  dict set corridor $name [expr {max($height, [dict get $corridor_least $name])}]
  puts [format "%s corridor: %.0f um2 of units, %.0f um" $name [expr {$area * $gate_share}] \
    [dict get $corridor $name]]
}

# SRAM rows, from south to north. Each row lists its macros west to east
# with the row's orientation. The outer macros sit on the core edges and
# the space left in the row is shared out between them as vertical channels.
set sram_rows {
  {ingress MX {ingress_store_even ingress_store_odd}}
  {state_lower R0 {justification_state framer_state}}
  {state_upper MX {pacing_state error_counter_store}}
  {egress R0 {egress_store_even egress_store_odd}}
}

proc find_macro {name} {
  set found {}
  foreach inst [macro_instances] {
    if {[string match *$name* [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] macros match $name" }
  return [lindex $found 0]
}

proc place_row {y orient names} {
  global core_x0 core_width site_width min_row_gap
  set macros [lmap name $names { find_macro $name }]
  set width 0.0
  foreach inst $macros { set width [expr {$width + [um [[$inst getMaster] getWidth]]}] }
  set gap [expr {($core_width - $width) / ([llength $macros] - 1)}]
  if {$gap < $min_row_gap} { error "row [join $names] leaves a channel of $gap um" }
  set x $core_x0
  set height 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_width [um [$master getWidth]]
    if {$inst eq [lindex $macros end]} { set x [expr {$core_x0 + $core_width - $macro_width}] }
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-9) * $site_width}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $macro_width + $gap}]
    set height [expr {max($height, [um [$master getHeight]])}]
  }
  return $height
}

set y [expr {$core_y0 + [snap [expr {$south_band + $macro_halo}] $row_height]}]
set row_tops {}
foreach row $sram_rows {
  lassign $row name orient names
  set height [place_row $y $orient $names]
  set top [expr {$y + $height}]
  dict set row_tops $name $top
  switch $name {
    ingress { set next [expr {$top + 2 * $macro_halo + [dict get $corridor ingress]}] }
    state_lower { set next $top }
    state_upper { set next [expr {$top + 2 * $macro_halo + [dict get $corridor egress]}] }
    default { set next $top }
  }
  set y [expr {$core_y0 + [snap [expr {$next - $core_y0}] $row_height]}]
}
set egress_clearance [expr {[um [lindex $keepout 1]] - [dict get $row_tops egress]}]
if {$egress_clearance < $macro_halo} {
  error "the egress store row reaches within $egress_clearance um of the keep-out"
}

# Rows: none under the macros and their halos, none in the keep-out. The
# row just below the keep-out goes too where it meets it, since the
# keep-out's Metal1 obstruction would take its upper rail.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set row_cut [list $keepout_x0 [expr {$keepout_y0 - [dbu $row_height]}] $keepout_x1 $keepout_y1]
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  if {![overlap $box $row_cut]} continue
  lassign $box x0 y0 x1 y1
  set origin [$row getOrigin]
  set sites [expr {($keepout_x0 - $x0) / [dbu $site_width]}]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [dbu $site_width]
  }
}

# Start figures for the floorplan check
odb::dbDoubleProperty_create $block start_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block start_macro_area_um2 $macro_area
