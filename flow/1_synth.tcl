# Synthesis of the flat chip, pads and SRAMs as Liberty cells
yosys -import
source flow/lodestar/setup.tcl

set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set cell_lib [lindex [liberty_files slow] 0]

# Kit cells as black boxes
foreach lib [liberty_files slow] {
  read_liberty -lib -ignore_miss_func $lib
}

# Design
read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis
synth -top $design -flatten

# Flip-flops take the names of their outputs, which keeps register names
# for the equivalence check.
splitnets
yosys rename -wire {t:$_*DFF*}

# Mapping
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
# ABC maps with its area script plus buffering and sizing against the clock
# period. Its buffers are removed again at the floorplan.
abc -liberty $cell_lib -D $clock_period_ps {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Netlist and reports
check -assert
tee -o $reports/synth_stat.txt stat -liberty $cell_lib
tee -o $reports/synth_stat_without_buffers.txt stat -liberty $cell_lib t:* t:sg13g2_buf_* %d
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
