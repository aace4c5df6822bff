# Core utilization and cell counts of a stage database
source flow/common.tcl

set odb_file $::env(ODB)
read_kit
read_db $odb_file
set block [ord::get_db_block]
set units [$block getDefUnits]

# Areas and counts by kind of master
set kinds {cells filler tap antenna macros}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach kind {buffers clock_buffers flops clock_gates} { set count($kind) 0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  switch -glob -- $type {
    BLOCK { set kind macros }
    CORE_SPACER { set kind filler }
    CORE_WELLTAP - ENDCAP* { set kind tap }
    CORE_ANTENNACELL { set kind antenna }
    CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_FEEDTHRU { set kind cells }
    PAD* - COVER* { continue }
    default { error "[$inst getName] has a master of type $type" }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {$kind ne "cells"} continue

  set name [$master getName]
  if {![info exists is_buffer($name)]} {
    set cell [get_lib_cells -quiet */$name]
    if {![llength $cell]} { error "$name has no Liberty view" }
    set is_buffer($name) [get_property [lindex $cell 0] is_buffer]
  }
  if {$is_buffer($name)} {
    incr count(buffers)
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        incr count(clock_buffers)
      }
    }
  }
  if {[string match sg13g2_*lgcp_* $name]} {
    incr count(clock_gates)
  } elseif {[$master isSequential]} {
    incr count(flops)
  }
}

# Core less the keep-out
lassign [box_of [$block getCoreArea]] x0 y0 x1 y1
set core_area [expr {double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
lassign [keepout_box] x0 y0 x1 y1
set keepout_area [expr {double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
if {$core_area <= $keepout_area} { error "core area $core_area um2 is not above the keep-out" }
set utilization [expr {($area(cells) + $area(macros)) / ($core_area - $keepout_area)}]

# Table
set stage [file rootname [file tail $odb_file]]
set lines [list "Utilization of $stage" [format "%-22s %8s %12s" item count "area um2"]]
foreach {kind label} {cells "standard cells" filler "filler and decap" tap "tap cells"
                      antenna "antenna cells" macros macros} {
  lappend lines [format "%-22s %8d %12.1f" $label $count($kind) $area($kind)]
}
lappend lines [format "%-22s %8s %12.1f" core "" $core_area]
lappend lines [format "%-22s %8s %12.1f" keep-out "" $keepout_area]
lappend lines [format "%-22s %8s %11.2f%%" "utilization" "" [expr {100 * $utilization}]]
foreach {kind label} {buffers buffers clock_buffers "clock buffers" flops flip-flops
                      clock_gates "clock gates"} {
  lappend lines [format "%-22s %8d" $label $count($kind)]
}
set report $report_dir/${stage}_utilization.rpt
set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
puts "wrote $report"
