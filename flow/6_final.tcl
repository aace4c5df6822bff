# Final stage, which checks the routed database's supplies and writes the
# DEF for the stream-out
source flow/common.tcl

read_kit
set routed $build_dir/5_5_eco.odb
if {[info exists ::env(ROUTED)]} { set routed $::env(ROUTED) }
read_db $routed

global_connect
check_supplies

save_stage 6_final
write_def $build_dir/6_final.def

# Netlist for the project's own simulations, without fillers
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} { lappend fillers [$master getName] }
  }
}
write_verilog -remove_cells $fillers $build_dir/6_final.v

# What the stream-out needs besides the DEF: the LEFs that the database was
# built from, in reading order, and the keep-out square, which takes no fill
# below TopMetal2.
set lefs [list $tech_lef {*}$cell_lefs {*}[macro_lefs]]
set keepout [lmap value [keepout_box] { um $value }]
set stream [open $build_dir/6_final.stream.json w]
puts $stream "{"
puts $stream "  \"design\": \"$design\","
puts $stream "  \"lefs\": \[\n    \"[join $lefs "\",\n    \""]\"\n  \],"
puts $stream "  \"keepout_um\": \[[join $keepout ", "]\]"
puts $stream "}"
close $stream
