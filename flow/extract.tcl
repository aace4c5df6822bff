# Parasitics of a routed database, in a session of their own, since
# extract_parasitics drops the router's patches from the database it reads
source flow/common.tcl

read_kit
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)

# Maximum RC at slow and minimum RC at fast, as sign-off scales them
write_corner_spefs $::env(SPEF) [file rootname $::env(SPEF)]
