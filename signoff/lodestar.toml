include = "signoff/lodestar.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lodestar/1_synth.v"
odb = "build/lodestar/6_final.odb"
gds = "build/lodestar/6_final.gds"

# Pad views come from the kit's I/O library at the matching corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/lodestar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lodestar_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lodestar_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lodestar_mbist.sdc"]

# JTAG pins, timed against tck in the functional and BIST modes
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "mbist"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tdo"]
modes = ["func", "mbist"]
output_ns = [-1.0, 10.0]
load_ff = 5000

# Static and asynchronous inputs
[[timing.port]]
name = ["rst_n", "tck", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

# The line and tributary ports keep their functional budgets while BIST runs
[[timing.port]]
name = ["lrx_data*", "lrx_sof", "lrx_clk"]
modes = ["mbist"]
input_ns = [1.0, 5.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["ltx_data*", "ltx_sof", "ltx_clk"]
modes = ["mbist"]
output_ns = [-0.5, 5.1]
load_ff = 5000

[[timing.port]]
name = ["tin_data*", "tin_sync", "tin_valid"]
modes = ["mbist"]
input_ns = [1.0, 24.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tout_data*", "tout_sync", "tout_valid"]
modes = ["mbist"]
output_ns = [-1.0, 26.0]
load_ff = 5000

# Test modes: every data pin against the 40 ns test clock
[[timing.port]]
name = ["lrx_data*", "lrx_sof", "lrx_clk", "tin_data*", "tin_sync", "tin_valid", "tms", "tdi", "rst_n"]
modes = ["shift", "capture"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["ltx_data*", "ltx_sof", "ltx_clk", "tout_data*", "tout_sync", "tout_valid", "tdo"]
modes = ["shift", "capture"]
output_ns = [-1.0, 10.0]
load_ff = 5000

# Scan is stitched after placement. The tout_data muxes are in the RTL with
# their scan inputs tied low, so functional mode compares them as they are.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# The board load of 5 pF lies inside the output pads' delay tables (to
# 15 pF) but above their Liberty max_capacitance of about 2 pF.
[[timing.macro_pin]]
name = ["pad_ltx_*/pad", "pad_tout_*/pad", "pad_tdo/pad"]
reason = "board load on the output pads, within the range of their delay tables"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch of the scan chain in front of the falling-edge TDO register; it is open while the tck tree is low"

# Supplies enter at the four core supply pads of each net, where the grid's
# straps land on the pads' own pins. Printed by scripts/supply_sources.tcl
# from the grid stage's database.
[power]
sources.VDD = [["TopMetal2", 2451.00, 1339.89], ["TopMetal2", 1388.25, 2451.00], ["TopMetal2", 1336.25, 305.00], ["TopMetal2", 305.00, 1312.14]]
sources.VSS = [["TopMetal2", 2446.00, 1430.65], ["TopMetal2", 1469.65, 2446.00], ["TopMetal2", 1430.65, 310.00], ["TopMetal2", 310.00, 1462.65]]
