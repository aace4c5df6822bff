# Clock arrival at the register and SRAM clock pins of a stage, one corner a session
source flow/common.tcl

# Load one corner only: with both loaded, latencies mix the corners.
set corner $::env(CORNER)
set odb_file $::env(ODB)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : $flow_mode}]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
define_corners $corner
foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
read_db $odb_file
set ::clock_tree_built 1
read_constraints $mode
set corner_capacitance_scale [dict create $corner [dict get $corner_capacitance_scale $corner]]
set_layer_parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "-placement"}]
}

# Late arrival of each clock's rising edge at its sinks. A sink behind an
# inverter sees that edge as a fall, and its rise comes half a period
# later, so the earlier of the two is taken. The clocks property follows
# the case analysis, unlike all_registers -clock, which also counts the
# test clock behind every clock mux.
proc arrivals_by_clock {pins} {
  set found [dict create]
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    foreach arrival [list $rise $fall] {
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "[get_full_name $pin] has no clock arrival ($arrival)"
      }
    }
    set arrival [expr {min($rise, $fall)}]
    dict lappend found [get_name [lindex $clocks 0]] $arrival
  }
  return $found
}

# all_registers lists the SRAMs' functional clock pins too, but not their
# BIST clock pins, so the macro clock pins are added by name.
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
if {![llength $macros]} { error "no SRAM in $odb_file" }
set macro_pins [get_pins -of_objects $macros -filter "is_clock"]
set sink_pins [dict create]
foreach pin [concat [all_registers -clock_pins] $macro_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
set sinks [arrivals_by_clock [dict values $sink_pins]]
set srams [arrivals_by_clock $macro_pins]
foreach pin $macro_pins { dict unset sink_pins [get_full_name $pin] }
set registers [arrivals_by_clock [dict values $sink_pins]]

# Table
set stage [file rootname [file tail $odb_file]]
set parasitics_source [expr {[info exists ::env(SPEF)] ? "[file tail $::env(SPEF)]" : "estimates"}]
set lines [list "Clock arrival at the sinks of $stage, $corner corner, mode $mode, parasitics $parasitics_source (late arrival of the rising edge, ns)"]
lappend lines [format "%-10s %-10s %7s %8s %8s %8s %8s" clock pins count min mean max skew]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $sinks $name]} {
    if {![get_property $clock is_generated]} { error "clock $name reaches no register" }
    lappend lines [format "%-10s %-10s %7d" $name "all sinks" 0]
    continue
  }
  if {[lindex [$clock waveform] 0] != 0} { error "clock $name does not rise at 0" }
  foreach {kind table} [list "all sinks" $sinks "registers" $registers "SRAM pins" $srams] {
    if {![dict exists $table $name]} continue
    set values [lsort -real [dict get $table $name]]
    set minimum [lindex $values 0]
    set maximum [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-10s %-10s %7d %8.3f %8.3f %8.3f %8.3f" $name $kind \
      [llength $values] $minimum $mean $maximum [expr {$maximum - $minimum}]]
  }
}
set report $report_dir/${stage}_clocks_$corner.rpt
if {$mode ne $flow_mode} { set report $report_dir/${stage}_clocks_${mode}_$corner.rpt }
set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
puts "wrote $report"
