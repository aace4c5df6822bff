# Signal and clock wiring held to Metal1 to Metal5
source flow/lodestar/setup.tcl

set lowest Metal1
set highest Metal5
set faults {}
proc fault {text} { dict set ::faults $text 1 }

# Design
if {[info exists ::env(ODB)] == [info exists ::env(DEF)]} {
  error "give exactly one of ODB and DEF"
}
if {[info exists ::env(ODB)]} {
  set source $::env(ODB)
  if {![file readable $source]} { error "cannot read $source" }
  read_db $source
} else {
  set source $::env(DEF)
  if {![file readable $source]} { error "cannot read $source" }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [macro_lefs]] { read_lef $lef }
  read_def $source
}
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$source holds no design" }
set tech [[$block getDataBase] getTech]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/$design/reports/signal_layers.rpt"}]

# Allowed layers
foreach name [list $lowest $highest] {
  if {[$tech findLayer $name] eq "NULL"} { error "the technology has no layer $name" }
}
set bottom [[$tech findLayer $lowest] getNumber]
set top [[$tech findLayer $highest] getNumber]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend layers [$layer getName]
  set allowed([$layer getName]) [expr {[$layer getNumber] >= $bottom && [$layer getNumber] <= $top}]
  set is_cut([$layer getName]) [expr {[$layer getType] eq "CUT"}]
  foreach kind {wires vias special pins} { set count([$layer getName],$kind) 0 }
}

proc layer_name {layer} {
  if {$layer eq "NULL"} { error "a shape has no layer" }
  set name [$layer getName]
  if {![info exists ::allowed($name)]} { error "a shape is on $name, which is no routing or cut layer" }
  return $name
}

# Layers of a via, from its own shapes
proc via_layers {via} {
  global via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set found {}
    foreach box [$via getBoxes] {
      set layer [layer_name [$box getTechLayer]]
      if {$layer ni $found} { lappend found $layer }
    }
    if {![llength $found]} { error "via $name has no shapes" }
    set via_cache($name) $found
  }
  return $via_cache($name)
}

proc count_via {net via kind} {
  foreach layer [via_layers $via] {
    if {$::is_cut($layer)} { incr ::count($layer,$kind) }
    if {!$::allowed($layer)} { fault "[$net getName] has via [$via getName] on $layer" }
  }
}

proc count_shape {net layer kind} {
  incr ::count($layer,$kind)
  if {!$::allowed($layer)} { fault "[$net getName] has [expr {$kind eq "special" ? "a special wire" : "a wire"}] on $layer" }
}

# The wire's opcodes, decoded one by one
foreach variable [info vars ::odb::dbWireDecoder_*] {
  set opcode([set $variable]) [string range $variable [string length ::odb::dbWireDecoder_] end]
}
set decoder [odb::dbWireDecoder]

proc decode_wire {net wire} {
  global decoder opcode
  $decoder begin $wire
  set started 0

  # The decoder can run on past a damaged wire, so the loop stops at the
  # wire's own number of entries.
  set limit [expr {[$wire length] + 1}]
  for {set step 0} {$step <= $limit} {incr step} {
    set code [$decoder next]
    if {![info exists opcode($code)]} { error "unknown opcode $code" }
    switch -- $opcode($code) {
      END_DECODE { return }
      PATH {
        layer_name [$decoder getLayer]
        set started 0
      }
      JUNCTION - SHORT - VWIRE {
        layer_name [$decoder getLayer]
        set started 1
      }
      POINT - POINT_EXT {
        if {$started} { count_shape $net [layer_name [$decoder getLayer]] wires }
        set started 1
      }
      RECT { count_shape $net [layer_name [$decoder getLayer]] wires }
      VIA { count_via $net [$decoder getVia] vias }
      TECH_VIA { count_via $net [$decoder getTechVia] vias }
      ITERM - BTERM - RULE {}
      default { error "unexpected opcode $opcode($code)" }
    }
  }
  error "no end after $limit opcodes"
}

# Pads and bond pads by net (the kit's bond pad is a COVER cell)
foreach inst [$block getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]] && ![string match COVER* [[$inst getMaster] getType]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pads([[$iterm getNet] getName]) $inst }
  }
}

proc on_pad {net box} {
  if {![info exists ::pads([$net getName])]} { return 0 }
  foreach inst $::pads([$net getName]) {
    set outline [$inst getBBox]
    if {[$box xMin] >= [$outline xMin] && [$box yMin] >= [$outline yMin]
        && [$box xMax] <= [$outline xMax] && [$box yMax] <= [$outline yMax]} { return 1 }
  }
  return 0
}

# Signal and clock nets
set nets 0
set routed 0
set unrouted 0
set ports 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
  } else {
    incr routed
    if {[catch {decode_wire $net $wire} message]} { fault "[$net getName]: wire not decoded, $message" }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[catch {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          count_via $net $via special
        } else {
          count_shape $net [layer_name [$box getTechLayer]] special
        }
      } message]} { fault "[$net getName]: special wire not read, $message" }
    }
  }

  foreach bterm [$net getBTerms] {
    incr ports
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[catch {layer_name [$box getTechLayer]} layer]} {
          fault "port [$bterm getName]: pin not read, $layer"
          continue
        }
        incr count($layer,pins)
        if {!$allowed($layer) && ![on_pad $net $box]} {
          fault "port [$bterm getName] has a pin on $layer off its own pad"
        }
      }
    }
  }
}
if {!$nets} { fault "no signal or clock net" }
if {!$routed} { fault "no signal or clock net is routed" }

# Table and verdict
set stage [file rootname [file tail $source]]
set lines [list "Signal layers of $stage" \
  [format "%-10s %-8s %10s %10s %8s %6s" layer allowed wires vias special pins]]
foreach layer $layers {
  set row [list $count($layer,wires) $count($layer,vias) $count($layer,special) $count($layer,pins)]
  if {!$allowed($layer) && [tcl::mathop::+ {*}$row] == 0} continue
  lappend lines [format "%-10s %-8s %10d %10d %8d %6d" $layer [expr {$allowed($layer) ? "yes" : "no"}] {*}$row]
}
lappend lines "$nets signal and clock nets, $routed routed, $unrouted without a routed wire, $ports ports"
set texts [dict keys $faults]
if {[llength $texts]} {
  lappend lines "signal layers FAILED: [llength $texts] faults" {*}[lmap text [lrange $texts 0 49] { string cat "  " $text }]
  if {[llength $texts] > 50} { lappend lines "  and [expr {[llength $texts] - 50}] more" }
} else {
  lappend lines "signal layers passed: every signal and clock wire on $lowest to $highest, every pin above $highest on its own pad"
}
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
puts "wrote $report"
if {[llength $texts]} { exit 1 }
