# Flow timing against sign-off's on the same routed database (ODB, SPEF_BASE, SIGNOFF, REPORT)
source flow/common.tcl

set ::clock_tree_built 1
load_stage $::env(ODB)
exclude_forwarded_outputs
read_corner_spefs $::env(SPEF_BASE)

proc plain {name} { string map {\\ ""} $name }

# Sign-off's endpoint slacks of one check, from its facts file
proc signoff_slacks {folder delay check} {
  set path $folder/sta.tsv
  if {![file exists $path]} { error "missing $path" }
  set slacks {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $delay || [lindex $fields 2] ne $check} continue
    set endpoint [plain [lindex $fields 5]]
    set slack [lindex $fields 4]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  close $stream
  if {![dict size $slacks]} { error "no $check slack in $path" }
  return $slacks
}

proc flow_slacks {corner delay} {
  set slacks {}
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [plain [get_full_name [get_property $path endpoint]]]
    dict set slacks $endpoint [get_property $path slack]
  }
  return $slacks
}

set report [open $::env(REPORT) w]
set worst_difference 0.0
foreach {title corner folder delay check} [list \
    setup slow $::env(SIGNOFF)/timing/func/slow_1p08V_125C max setup \
    hold fast $::env(SIGNOFF)/timing/func/fast_1p32V_m40C min hold] {
  set signoff [signoff_slacks $folder $delay $check]
  set flow [flow_slacks $corner $delay]
  set ordered [lsort -real -index 1 -stride 2 $signoff]
  puts $report "$title at $corner, 20 worst endpoints of sign-off (ns)"
  puts $report [format "%-70s %9s %9s %9s" endpoint signoff flow difference]
  set count 0
  foreach {endpoint slack} $ordered {
    if {[incr count] > 20} break
    if {![dict exists $flow $endpoint]} {
      puts $report [format "%-70s %9.3f %9s" $endpoint $slack "not found"]
      set worst_difference inf
      continue
    }
    set difference [expr {[dict get $flow $endpoint] - $slack}]
    if {abs($difference) > $worst_difference} { set worst_difference [expr {abs($difference)}] }
    puts $report [format "%-70s %9.3f %9.3f %9.3f" $endpoint $slack [dict get $flow $endpoint] $difference]
  }
  puts $report ""
}
puts $report [format "largest difference %.3f ns" $worst_difference]
close $report
puts [exec cat $::env(REPORT)]
