# SDF of a routed database at the slow and fast corners, for gate simulation
source flow/common.tcl

read_kit
read_db $::env(ODB)

# Maximum RC at slow and minimum RC at fast, scaled from the nominal
# extraction as sign-off scales it
set sdf_dir $::env(SDF_DIR)
file mkdir $sdf_dir
write_corner_spefs $::env(SPEF) $sdf_dir/parasitics
read_corner_spefs $sdf_dir/parasitics

# No clocks are defined, so the tree is timed as wires and cells like any
# other net and its delays go into the SDF. The divider is a slash because
# the flat netlist has dots in its names and Icarus splits INTERCONNECT pins
# at an escaped dot as well.
foreach corner {slow fast} {
  write_sdf -corner $corner -divider / -no_timestamp $sdf_dir/lodestar_$corner.sdf
  puts "sdf $corner: $sdf_dir/lodestar_$corner.sdf"
}
