# Figures of a routed database on its extracted parasitics (ODB, SPEF, STAGE)
source flow/common.tcl

set ::clock_tree_built 1
load_stage $::env(ODB)
exclude_forwarded_outputs
read_corner_spefs [file rootname $::env(SPEF)]
report_figures $::env(STAGE)
report_sram_paths $::env(STAGE)
