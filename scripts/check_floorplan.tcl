# Floorplan check: a placed database and the flow's settings against the
# floorplan targets of the specification
source flow/lodestar/setup.tcl

# Targets
set target_utilization 0.52
set utilization_tolerance 0.005
set target_keepout_fraction 0.2
set top_signal_layer Metal5
set pad_sides {lrx_* east ltx_* south tin_* west * north}
set row_orientation {
  ingress_store_even MX ingress_store_odd MX
  justification_state R0 framer_state R0
  pacing_state MX error_counter_store MX
  egress_store_even R0 egress_store_odd R0
}

set faults {}
proc fault {text} { lappend ::faults $text }

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "no database to check (ODB=[expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}])"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
proc um {dbu} { expr {double($dbu) / $::units} }
proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}
proc property {kind name} {
  set found [odb::db${kind}Property_find [ord::get_db_block] $name]
  if {$found eq "NULL"} { error "the database has no $name property" }
  return [$found getValue]
}

# Flow settings
if {$start_utilization != $target_utilization} {
  fault "setup starts at utilization $start_utilization, not $target_utilization"
}
if {$keepout_fraction != $target_keepout_fraction} {
  fault "setup sizes the keep-out at $keepout_fraction of the core width"
}
set layer_order [lmap layer [$tech getLayers] { if {[$layer getType] ne "ROUTING"} continue; $layer getName }]
set top_index [lsearch $layer_order $top_signal_layer]
foreach layer [concat $signal_layers $router_layers] {
  set index [lsearch $layer_order $layer]
  if {$index < 0 || $index > $top_index} { fault "setup routes signals on $layer" }
}

# Core and start utilization
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
if {abs($core_width - $core_height) > $row_height} {
  fault [format "core is %.2f x %.2f um, not square" $core_width $core_height]
}
set keepout [lmap key {keepout_x0 keepout_y0 keepout_x1 keepout_y1} { property Int $key }]
lassign $keepout ko_x0 ko_y0 ko_x1 ko_y1
set keepout_side [um [expr {$ko_x1 - $ko_x0}]]
if {$ko_x1 != $core_x1 || $ko_y1 != $core_y1 || $ko_x1 - $ko_x0 != $ko_y1 - $ko_y0} {
  fault "keep-out is not a square in the core's northeast corner"
}
if {abs($keepout_side - $target_keepout_fraction * $core_width) > $row_height} {
  fault [format "keep-out side %.2f um is not a fifth of the core width" $keepout_side]
}
# The core was sized for the target at the first synthesis, of the RTL
# frozen at d435bf0 (1,175,766 um2 of cells and 803,556 um2 of macros), and
# the outline stays frozen through later RTL changes, whose utilization is
# reported.
set free_area [expr {$core_width * $core_height - $keepout_side ** 2}]
set first_utilization [expr {(1175766.0 + 803556.0) / $free_area}]
if {abs($first_utilization - $target_utilization) > $utilization_tolerance} {
  fault [format "utilization %.3f at the first synthesis, target %.2f" $first_utilization $target_utilization]
}
lassign $frozen_core frozen_width frozen_height
if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
  fault [format "core %.2f x %.2f um, not the frozen %.2f x %.2f um" $core_width $core_height \
    $frozen_width $frozen_height]
}
set start_area [expr {[property Double start_cell_area_um2] + [property Double start_macro_area_um2]}]
set utilization [expr {$start_area / $free_area}]

# Keep-out contents
foreach row [$block getRows] {
  if {[overlap [box_of [$row getBBox]] $keepout]} { fault "row [$row getName] enters the keep-out" }
}
set cells_inside 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlap [box_of [$inst getBBox]] $keepout]} {
    incr cells_inside
    if {$cells_inside <= 5} { fault "instance [$inst getName] lies in the keep-out" }
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [inside $keepout [box_of $box]]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer $layer_order {
  if {$layer eq "TopMetal2"} break
  if {$layer ni $blocked} { fault "no obstruction covers the keep-out on $layer" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![overlap [box_of $wire] $keepout]} continue
      set layer [expr {[$wire isVia] ? "via" : [[$wire getTechLayer] getName]}]
      if {$layer ne "TopMetal2"} { fault "[$net getName] has $layer in the keep-out" }
    }
  }
}

# Pads on their sides
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
proc side_of {inst} {
  global die_x0 die_y0 die_x1 die_y1
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set gaps [dict create west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
    south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}
set supply_pads {}
set pads 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} continue
  incr pads
  set side [side_of $inst]
  if {[string match sg13g2_IOPad*Vdd $master] || [string match sg13g2_IOPad*Vss $master]} {
    dict lappend supply_pads $side $master
    continue
  }
  set ports {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach port [$net getBTerms] { lappend ports [$port getName] }
  }
  if {[llength $ports] != 1} { fault "pad [$inst getName] reaches ports {$ports}"; continue }
  set port [lindex $ports 0]
  foreach {pattern wanted} $pad_sides {
    if {[string match $pattern $port]} break
  }
  if {$side ne $wanted} { fault "$port is on the $side side, not $wanted" }
}
if {$pads != 75} { fault "$pads pads, not 75" }
foreach side {north east south west} {
  set masters [expr {[dict exists $supply_pads $side] ? [dict get $supply_pads $side] : {}}]
  foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss} {
    if {[llength [lsearch -all $masters $master]] != 1} { fault "the $side side has not one $master" }
  }
}
foreach master {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
  if {[llength [lsearch -all [dict get $supply_pads north] $master]] != 1} {
    fault "the north side has not one $master"
  }
}

# Macros
set macros 0
set row_bottoms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} { fault "$name is in $orient" }
  set matched 0
  foreach {pattern wanted} $row_orientation {
    if {![string match *$pattern* $name]} continue
    set matched 1
    if {$orient ne $wanted} { fault "$name is in $orient, its row faces $wanted" }
    dict set row_bottoms $pattern [[$inst getBBox] yMin]
  }
  if {!$matched} { fault "macro $name has no row" }
}
if {$macros != 8} { fault "$macros macros, not 8" }
if {[dict size $row_bottoms] == 8} {
  set order {ingress_store_even justification_state pacing_state egress_store_even}
  foreach lower [lrange $order 0 end-1] upper [lrange $order 1 end] {
    if {[dict get $row_bottoms $lower] >= [dict get $row_bottoms $upper]} {
      fault "$lower does not lie below $upper"
    }
  }
}

# Scan chains
# Each chain is walked backwards from the scan input of its tout_data mux,
# through buffers that repair may have put in, flop by flop to the
# tin_data pad.
set chain_count 8
set chain_spread 0.05
proc pad_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "no pad on port $port"
}
proc source_of {net} {
  while {1} {
    if {$net eq "NULL"} { return NULL }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_dllrq_1"} {
      set net [[$inst findITerm D] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} { return $driver }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { set input $iterm }
    }
    set net [$input getNet]
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set scan_enable [source_of [pad_net scan_en p2c]]
dict for {name seen} $scan_flops {
  set inst [$block findInst $name]
  if {[source_of [[$inst findITerm SCE] getNet]] ne $scan_enable} {
    fault "scan enable of $name does not come from the scan_en pad"
    break
  }
}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set head [source_of [pad_net tin_data\[$index\] p2c]]
  set mux [[source_of [pad_net tout_data\[$index\] c2p]] getInst]
  if {[[$mux getMaster] getName] ne "sg13g2_mux2_2"} {
    fault "tout_data\[$index\] is not driven by a scan output mux"
    continue
  }
  set source [source_of [[$mux findITerm A1] getNet]]
  set length 0
  set last [expr {$source eq "NULL" || [$source getIoType] ne "OUTPUT" ? "" : [[$source getInst] getName]}]
  while {$source ne $head} {
    if {$source eq "NULL" || [$source getIoType] ne "OUTPUT" || [[$source getMTerm] getName] ne "Q" ||
        ![dict exists $scan_flops [[$source getInst] getName]]} {
      fault "chain $index is broken after $length flops"
      break
    }
    set flop [$source getInst]
    if {[dict get $scan_flops [$flop getName]]} {
      fault "chain $index passes [$flop getName] twice"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    set source [source_of [[$flop findITerm SCD] getNet]]
  }
  if {[string match *sync_stage1* $last]} { fault "chain $index ends on the synchronizer stage $last" }
  lappend lengths $length
}
set unchained [llength [lsearch -all -exact [dict values $scan_flops] 0]]
if {$unchained} { fault "$unchained scan flops are in no chain" }
if {[llength $lengths] == $chain_count} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > $chain_spread * $longest} {
    fault "chain lengths $shortest to $longest differ by more than [expr {round($chain_spread * 100)}]%"
  }
}

# Signal wires stay on Metal1 to Metal5.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [lsearch $layer_order [[$shape getTechLayer] getName]] > $top_index} {
      fault "[$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

puts [format "core %.2f x %.2f um, keep-out %.2f um, start utilization %.3f (%.3f at the first synthesis), %d pads, %d macros" \
  $core_width $core_height $keepout_side $utilization $first_utilization $pads $macros]
puts "scan chains: [join $lengths {, }] flops, [dict size $scan_flops] scan flops"

if {[llength $faults]} {
  puts "floorplan check FAILED:"
  foreach text $faults { puts "  $text" }
  exit 1
}
puts "floorplan check passed"
