# Buffers at the SRAM pins
#
# Every SRAM signal pin that logic drives or loads gets a buffer of its own
# in the rows in front of the pin, fixed before global placement. The
# SRAM's outputs then drive one short net (the 2P B_DOUT pins allow 64 fF,
# which the routed nets to their far loads broke), and every input has a
# driver beside it (A_BM and B_MEN missed their 0.595 ns slew limit when
# driven by small gates from 200 um away). Tie nets and clocks are left
# alone.

set sram_input_buffer sg13g2_buf_2
set sram_output_buffer sg13g2_buf_4
set sram_buffer_rows 4

proc sram_buffer_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [[$iterm getMTerm] getName]
    if {[string match *CLK $name]} continue
    set tied 0
    set loads 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
      incr loads
    }
    if {$tied || !$loads} continue
    lappend pins $iterm
  }
  return $pins
}

# The free rows in front of a macro's pin edge, nearest first
proc sram_rows {inst} {
  global macro_halo sram_buffer_rows
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set pins_below [expr {[$inst getOrient] eq "R0"}]
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} continue
    if {$pins_below} {
      set distance [expr {[$box yMin] - [dbu $macro_halo] - [$row_box yMax]}]
    } else {
      set distance [expr {[$row_box yMin] - [$box yMax] - [dbu $macro_halo]}]
    }
    if {$distance < 0} continue
    lappend candidates [list $distance $row]
  }
  set rows {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set y [[$row getBBox] yMin]
    if {![dict exists $rows $y]} { dict set rows $y {} }
    dict lappend rows $y $row
    if {[dict size $rows] == $sram_buffer_rows} break
  }
  return [dict values $rows]
}

proc buffer_sram_pins {} {
  global sram_input_buffer sram_output_buffer site_width
  set block [ord::get_db_block]
  set site [dbu $site_width]
  set count 0
  foreach inst [macro_instances] {
    set rows [sram_rows $inst]
    if {![llength $rows]} { error "no free row in front of [$inst getName]" }
    set free [lrepeat [llength $rows] -1]
    set sta_pins {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      dict set sta_pins [get_property $pin lib_pin_name] $pin
    }
    set pins {}
    foreach iterm [sram_buffer_pins $inst] {
      set pin_box [$iterm getBBox]
      lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $iterm]
    }
    foreach entry [lsort -integer -index 0 $pins] {
      lassign $entry pin_x iterm
      set output [$iterm isOutputSignal]
      set master [[ord::get_db] findMaster [expr {$output ? $sram_output_buffer : $sram_input_buffer}]]
      set width [$master getWidth]

      # Nearest row with room within 20 um of the pin
      set placed 0
      for {set index 0} {$index < [llength $rows]} {incr index} {
        foreach row [lindex $rows $index] {
          set row_box [$row getBBox]
          set x [expr {[$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site) * $site}]
          set x [expr {max($x, [lindex $free $index], [$row_box xMin])}]
          if {$x + $width > [$row_box xMax] || $x - $pin_x > [dbu 20.0]} continue
          set placed [list $x $row $index]
          break
        }
        if {$placed ne "0"} break
      }
      if {$placed eq "0"} { error "no room for a buffer at [$inst getName]/[[$iterm getMTerm] getName]" }
      lassign $placed x row index
      lset free $index [expr {$x + $width}]

      set name "sram_buffer_$count"
      set pin [dict get $sta_pins [[$iterm getMTerm] getName]]
      if {$output} {
        set buffer [insert_buffer -buffer_cell [$master getName] -net [get_nets -of_objects $pin] \
          -buffer_name $name -net_name ${name}_net]
      } else {
        set buffer [insert_buffer -buffer_cell [$master getName] -load_pins $pin \
          -buffer_name $name -net_name ${name}_net]
      }
      set buffer [sta::sta_to_db_inst $buffer]
      $buffer setOrient [$row getOrient]
      $buffer setLocation $x [[$row getBBox] yMin]
      $buffer setPlacementStatus FIRM
      incr count
    }
  }
  puts "SRAM pin buffers: $count"
}
