include = "signoff/lodestar.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lodestar/1_synth.v"
odb = "build/lodestar/6_final.odb"
gds = "build/lodestar/6_final.gds"

# Pad views come from the kit's I/O library at the matching corner
# The kit's extra DRC rules are left out, as a release of over 10,000
# cells leaves them out. On release 1.4's 2,753 um die one of their decks
# (extra0) took 2 h 30 min alone and the drc check 2 h 39 min, more than
# the rest of sign-off together; they passed there. The main rules and the
# density rules still run.
[decks]
extra_rules = false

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

# Release 1.2 targets on the frozen RTL: setup at the slow corner and hold
# at the fast corner with margin over the locked bars, and the workload's
# power at typical below release 1.1's 90.30 mW. The other targets of that
# release (clock buffers, insertion, clock-tree power, buffers outside the
# clock trees) have no sign-off figure and are reported by make utilization
# and make clock-report.
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.03

[[goal]]
figure = "power_mw"
max = 81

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
name = ["lrx_data*", "lrx_sof", "lrx_clk", "tin_data*", "tin_sync", "tin_valid", "tms", "tdi", "rst_n", "scan_en"]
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
sources.VDD = [["TopMetal2", 2448.00, 1339.89], ["TopMetal2", 1388.25, 2448.00], ["TopMetal2", 1336.25, 305.00], ["TopMetal2", 305.00, 1312.14]]
sources.VSS = [["TopMetal2", 2443.00, 1430.65], ["TopMetal2", 1469.65, 2443.00], ["TopMetal2", 1430.65, 310.00], ["TopMetal2", 310.00, 1462.65]]

# Clock-domain crossings and the asynchronous reset
[[crossing]]
scheme = "synchroniser"
from = ["core.ingress_fifo.write_gray", "core.ingress_fifo.write_count[4]", "core.ingress_fifo.read_gray", "core.ingress_fifo.read_count[4]",
        "core.egress_fifo.write_gray", "core.egress_fifo.write_count[4]", "core.egress_fifo.read_gray", "core.egress_fifo.read_count[4]",
        "core.line_rx_fifo.write_gray", "core.line_rx_fifo.write_count[4]", "core.line_rx_fifo.read_gray", "core.line_rx_fifo.read_count[4]",
        "core.line_tx_fifo.write_gray", "core.line_tx_fifo.write_count[6]", "core.line_tx_fifo.read_gray", "core.line_tx_fifo.read_count[6]"]
reason = "Gray-coded pointers of async_fifo into its two-flop read_pointer_sync and write_pointer_sync. Synthesis merged the top Gray bit with the top bit of the binary count, so that bit starts at write_count or read_count."

[[crossing]]
scheme = "synchroniser"
from = ["core.egress_fifo.read_up_sync.sync_stage2", "core.egress_fifo.write_up_sync.sync_stage2",
        "core.line_rx_fifo.read_up_sync.sync_stage2", "core.line_rx_fifo.write_up_sync.sync_stage2"]
reason = "Return leg of the reset handshake in async_fifo. The level that says the other side is out of reset goes back through read_ack_sync or write_ack_sync, two flops on the receiving clock. The ingress and line transmit FIFOs have the same clocks and resets as the egress and line receive FIFOs, so synthesis merged their handshake flops into those."

[[crossing]]
scheme = "synchroniser"
from = ["core.line_tx.sending", "core.line_tx.underrun_flag"]
reason = "The running level and the underrun toggle of line_tx enter core_clk through line_status_sync in lodestar_core. The toggle is turned into a pulse after the second stage."

[[crossing]]
scheme = "synchroniser"
from = ["core.jtag_tap.mbist_start_toggle"]
reason = "The MBIST start toggle from the TAP enters core_clk through start_sync in mbist and is edge-detected after the second stage."

[[crossing]]
scheme = "synchroniser"
from = ["core.mbist.done", "core.mbist.status_any_fail", "core.mbist.status_fail"]
reason = "MBIST status flags, each from a flop in mbist, enter tck through status_sync in jtag_tap. The fail bits settle at least 16 core cycles before done rises, so a capture that sees done also sees the final fail bits."

[[crossing]]
scheme = "qualified"
from = ["core.egress_fifo.storage", "core.line_tx_fifo.storage", "core.ingress_fifo.storage", "core.line_rx_fifo.storage"]
to = ["core.egress_fifo.read_count", "core.egress_fifo.read_gray", "core.egress_fifo.read_empty",
      "core.trib_tx.tout_data", "core.trib_tx.tout_sync", "core.trib_tx.tout_valid",
      "core.line_tx_fifo.read_count", "core.line_tx_fifo.read_gray", "core.line_tx_fifo.read_empty", "core.line_tx_fifo.read_level",
      "core.line_tx.ltx_data", "core.line_tx.ltx_sof", "core.line_tx.sending",
      "core.framer_monitor.channel_q", "core.framer_monitor.mark_q", "core.framer_monitor.data_q",
      "core.store_writer.take_channel", "core.store_writer.take_mark", "core.store_writer.take_data",
      "core.deframer.word_data_1", "core.deframer.word_sof_1"]
reason = "Flip-flop words of async_fifo, read at the read count. These registers take the head word only while read_empty is low, and read_empty follows from write_pointer_sync, so the word was written before the pointer that shows it."

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n"]
reason = "The asynchronous reset pin. Each domain's reset_synchronizer asserts at once and releases after two flops on its own clock."

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["core.config_port.line_soft_reset", "core.config_port.trib_soft_reset", "core.mbist.hold_mapping"]
reason = "The LINE_RESET and TRIB_RESET pulses of config_port and the MBIST hold of mbist are core_clk flops. lodestar_core gates them into the reset request of line_reset_sync and trib_reset_sync, which release on lrx_clk and trib_clk."

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["core.line_reset_sync.sync_stage2", "core.line_core_reset_sync.sync_stage2", "core.trib_reset_sync.sync_stage2", "core.trib_core_reset_sync.sync_stage2"]
reason = "Each side's reset of async_fifo clears the other side's read_up_sync or write_up_sync at once, and the release passes through its two flops on the other clock."

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["*"]
to = ["scan_lockup_latch"]
reason = "Scan path only. The lockup latch at the end of a chain drives nothing but the scan input of the falling-edge core.jtag_tap.tdo flop, which takes it only while scan_en is high, and scan_en is held low in these modes. In shift mode the tck tree carries core_clk."
