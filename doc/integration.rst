==============================
Lodestar-MAP integration notes
==============================

Lodestar-MAP sits between the tributary equipment and an OTN framer. The
tributary buses (tin on the west side, tout on the north) run on trib_clk,
and the line streams run on the framer's clock, which arrives on lrx_clk and
goes back inverted on ltx_clk with the transmit data. The chip is configured
over the line stream itself, through packets in the configuration slot, so
the framer side (or whatever drives it) is also the management host.

The built chip has NCH = 48 channels. A line frame therefore has 49 slots,
each container has 198 words (392 payload bytes), the last 18 words of the
frame are idle, and slot 48 is the configuration slot. Packet formats,
registers and port behaviour are defined in the Lodestar-MAP interface
specification, which gives its examples at NCH = 48. The layout and timing
figures below were read from the hand-off views described at the end of
these notes, and each is given with its view. The rules of operation
(resets, configuration, test access) follow the interface specification.


Pads
====

The die is 2,753 um square and has 75 pads: 65 signal pads, a core VDD and
VSS pair near the middle of every side, and one IOVDD and IOVSS pair on the
north side. Inputs use sg13g2_IOPadIn, which has no pull resistor, so every
input must be driven, test_mode and scan_en included. The tout outputs and
tdo use sg13g2_IOPadOut16mA, and the line transmit outputs
sg13g2_IOPadOut30mA.

The tables follow the pad order view (lodestar.padorder), which numbers the
pads counter-clockwise from the south-west corner: the south side west to
east, the east side south to north, the north side east to west and the
west side north to south. The bond pad port of every pad is on TopMetal2,
and the centre is that of the pad cell in um. The pad instance is named
pad\_ followed by the signal, with brackets as underscores (pad_ltx_data_0),
and the supply pads are pad_vdd_south, pad_vss_south and so on, plus
pad_iovdd and pad_iovss.

South (20 pads, 104 um pitch, centres at y = 230)

=====  ======  ============  ===================
Pad    x (um)  Signal        Cell
=====  ======  ============  ===================
1      384     ltx_data[0]   sg13g2_IOPadOut30mA
2      488     ltx_data[1]   sg13g2_IOPadOut30mA
3      592     ltx_data[2]   sg13g2_IOPadOut30mA
4      696     ltx_data[3]   sg13g2_IOPadOut30mA
5      800     ltx_data[4]   sg13g2_IOPadOut30mA
6      904     ltx_data[5]   sg13g2_IOPadOut30mA
7      1,008   ltx_data[6]   sg13g2_IOPadOut30mA
8      1,112   ltx_data[7]   sg13g2_IOPadOut30mA
9      1,216   ltx_sof       sg13g2_IOPadOut30mA
10     1,320   VDD           sg13g2_IOPadVdd
11     1,424   VSS           sg13g2_IOPadVss
12     1,528   ltx_clk       sg13g2_IOPadOut30mA
13     1,632   ltx_data[8]   sg13g2_IOPadOut30mA
14     1,736   ltx_data[9]   sg13g2_IOPadOut30mA
15     1,840   ltx_data[10]  sg13g2_IOPadOut30mA
16     1,944   ltx_data[11]  sg13g2_IOPadOut30mA
17     2,048   ltx_data[12]  sg13g2_IOPadOut30mA
18     2,152   ltx_data[13]  sg13g2_IOPadOut30mA
19     2,256   ltx_data[14]  sg13g2_IOPadOut30mA
20     2,360   ltx_data[15]  sg13g2_IOPadOut30mA
=====  ======  ============  ===================

East (20 pads, 104 um pitch, centres at x = 2,523)

=====  ======  ============  ===============
Pad    y (um)  Signal        Cell
=====  ======  ============  ===============
21     384     lrx_data[0]   sg13g2_IOPadIn
22     488     lrx_data[1]   sg13g2_IOPadIn
23     592     lrx_data[2]   sg13g2_IOPadIn
24     696     lrx_data[3]   sg13g2_IOPadIn
25     800     lrx_data[4]   sg13g2_IOPadIn
26     904     lrx_data[5]   sg13g2_IOPadIn
27     1,008   lrx_data[6]   sg13g2_IOPadIn
28     1,112   lrx_data[7]   sg13g2_IOPadIn
29     1,216   lrx_sof       sg13g2_IOPadIn
30     1,320   VDD           sg13g2_IOPadVdd
31     1,424   VSS           sg13g2_IOPadVss
32     1,528   lrx_clk       sg13g2_IOPadIn
33     1,632   lrx_data[8]   sg13g2_IOPadIn
34     1,736   lrx_data[9]   sg13g2_IOPadIn
35     1,840   lrx_data[10]  sg13g2_IOPadIn
36     1,944   lrx_data[11]  sg13g2_IOPadIn
37     2,048   lrx_data[12]  sg13g2_IOPadIn
38     2,152   lrx_data[13]  sg13g2_IOPadIn
39     2,256   lrx_data[14]  sg13g2_IOPadIn
40     2,360   lrx_data[15]  sg13g2_IOPadIn
=====  ======  ============  ===============

North (23 pads, 91 um pitch, centres at y = 2,523)

=====  ======  ============  ===================
Pad    x (um)  Signal        Cell
=====  ======  ============  ===================
41     2,373   IOVSS         sg13g2_IOPadIOVss
42     2,282   IOVDD         sg13g2_IOPadIOVdd
43     2,191   tdo           sg13g2_IOPadOut16mA
44     2,100   tdi           sg13g2_IOPadIn
45     2,009   tms           sg13g2_IOPadIn
46     1,918   tck           sg13g2_IOPadIn
47     1,827   scan_en       sg13g2_IOPadIn
48     1,736   test_mode     sg13g2_IOPadIn
49     1,645   rst_n         sg13g2_IOPadIn
50     1,554   core_clk      sg13g2_IOPadIn
51     1,463   VSS           sg13g2_IOPadVss
52     1,372   VDD           sg13g2_IOPadVdd
53     1,281   trib_clk      sg13g2_IOPadIn
54     1,190   tout_valid    sg13g2_IOPadOut16mA
55     1,099   tout_sync     sg13g2_IOPadOut16mA
56     1,008   tout_data[7]  sg13g2_IOPadOut16mA
57     917     tout_data[6]  sg13g2_IOPadOut16mA
58     826     tout_data[5]  sg13g2_IOPadOut16mA
59     735     tout_data[4]  sg13g2_IOPadOut16mA
60     644     tout_data[3]  sg13g2_IOPadOut16mA
61     553     tout_data[2]  sg13g2_IOPadOut16mA
62     462     tout_data[1]  sg13g2_IOPadOut16mA
63     371     tout_data[0]  sg13g2_IOPadOut16mA
=====  ======  ============  ===================

West (12 pads, 168 um pitch, centres at x = 230)

=====  ======  ============  ===============
Pad    y (um)  Signal        Cell
=====  ======  ============  ===============
64     2,296   tin_data[7]   sg13g2_IOPadIn
65     2,128   tin_data[6]   sg13g2_IOPadIn
66     1,960   tin_data[5]   sg13g2_IOPadIn
67     1,792   tin_data[4]   sg13g2_IOPadIn
68     1,624   tin_valid     sg13g2_IOPadIn
69     1,456   VSS           sg13g2_IOPadVss
70     1,288   VDD           sg13g2_IOPadVdd
71     1,120   tin_sync      sg13g2_IOPadIn
72     952     tin_data[3]   sg13g2_IOPadIn
73     784     tin_data[2]   sg13g2_IOPadIn
74     616     tin_data[1]   sg13g2_IOPadIn
75     448     tin_data[0]   sg13g2_IOPadIn
=====  ======  ============  ===============


Supplies
========

The core runs at 1.2 V and the pad ring at 3.3 V, the nominal supplies of
the kit's typical libraries. The four VDD and four VSS pads (pads 10, 11, 30,
31, 51, 52, 69 and 70) feed the core ring, and the pad ring takes IOVDD and
IOVSS from pads 42 and 41 on the north side only. All four core pairs must be
connected, because the grid and its IR drop analysis have current entering
on every side.

The current through each supply pad is listed in the grid report (make
grid-report) and is not repeated here.

Simultaneous switching on the I/O supply
----------------------------------------

The requirements fix the ring at 75 pads, which leaves one IOVDD and IOVSS
pair (pads 42 and 41, north side) for all 29 outputs of the pad order view:

=================================  =====  =====================  ============================
Outputs                            Count  Cell                   Clock and edge
=================================  =====  =====================  ============================
ltx_data[15:0], ltx_sof            17     sg13g2_IOPadOut30mA    launched on rising lrx_clk
ltx_clk                            1      sg13g2_IOPadOut30mA    lrx_clk inverted: falls then
tout_data[7:0], tout_sync,         10     sg13g2_IOPadOut16mA    trib_clk, rising
tout_valid
tdo                                1      sg13g2_IOPadOut16mA    tck, falling
=================================  =====  =====================  ============================

On every rising edge of lrx_clk (77.76 MHz) up to 18 outputs switch
together on the one pair: the 17 line transmit outputs, whose pattern is
the payload, and ltx_clk. The tributary and JTAG clocks have no relation to
lrx_clk, so in the worst case all 29 outputs switch in one edge, 18 of them
30 mA drivers. The 18 line transmit pads lie on the south side, so their
current runs round half the pad ring from the north-east corner.

What was checked: the counts above, from the pad order view and the RTL.
What was not: no simultaneous switching noise simulation, no ground bounce
or supply droop figure and no package model; the kit's I/O library
documentation gives drive strength and input performance but no limit of
outputs per supply pair, so there is no rule that this ring was checked
against. The integrator should simulate the line transmit bus switching
with the package's IOVDD and IOVSS inductance, and can lower the noise on
the board side with series termination of the ltx lines and decoupling
close to pads 41 and 42.


Clocks
======

The clock definitions below are those of the functional SDC view
(lodestar_func.sdc).

==========  ===========  ===========  =====================================================
Clock       Period       Frequency    Source
==========  ===========  ===========  =====================================================
core_clk    8.573 ns     116.64 MHz   board oscillator, six times the 19.44 MHz SDH reference
lrx_clk     12.860 ns    77.76 MHz    the OTN framer, with the receive line stream
trib_clk    51.440 ns    19.44 MHz    the tributary side, for both tributary buses
tck         40.000 ns    25 MHz       JTAG controller (the highest rate the chip is timed for)
ltx_clk     12.860 ns    77.76 MHz    generated, lrx_clk inverted and forwarded to the framer
==========  ===========  ===========  =====================================================

The four input clocks need no phase or frequency relation to each other.
Every crossing goes through a synchronizer or an asynchronous FIFO, and the
SDC bounds each crossing path to one core period (set_max_delay 8.573 ns
without clock latency) and takes hold out between the clocks. The elastic
stores absorb the ordinary drift between the tributary and line timing. The
throughput margins of the specification assume the nominal frequencies, so
core_clk must not run slower than 116.64 MHz less its oscillator tolerance.

The chip forwards lrx_clk back to the framer on ltx_clk, inverted, and
launches ltx_data and ltx_sof on the rising edge of lrx_clk. The framer
samples them on the rising edge of ltx_clk, half a period (6.43 ns) after
the launch. The budget is referred to the chip pins, so ltx_clk should be
routed with the ltx data lines and matched in length to them on the board.

The SDC views carry every clock with set_propagated_clock, and the clock
tree's insertion delay lies inside every port path.


Port budgets and board loads
============================

Input delays are counted from the rising edge of the clock at its pin, as
in the interface specification. An output delay of -a to b ns means the
receiver needs the signal b ns before its capture edge and a ns after it.
The budgets below are those of the functional SDC view, except scan_en's
test budget, which the shift and capture views give.

=======================================  ==========  ==================================
Ports                                    Clock       Budget
=======================================  ==========  ==================================
lrx_data[15:0], lrx_sof                  lrx_clk     input delay 1.0 to 5.8 ns
ltx_data[15:0], ltx_sof                  ltx_clk     output delay -0.5 to 5.1 ns
tin_data[7:0], tin_sync, tin_valid       trib_clk    input delay 1.0 to 24.0 ns
tout_data[7:0], tout_sync, tout_valid    trib_clk    output delay -1.0 to 26.0 ns
tms, tdi                                 tck         input delay 1.0 to 10.0 ns
tdo                                      tck         output delay -1.0 to 10.0 ns
rst_n                                    core_clk    asynchronous, see below
test_mode                                none        held at 0
scan_en                                  none        held at 0 in functional use
scan_en (shift and capture)              core_clk    input delay 1.0 to 10.0 ns
=======================================  ==========  ==================================

rst_n asserts every domain's reset synchronizer directly, so it has no setup
or hold relation to any clock. The SDC only bounds the spread of its arrival
across the chip to one core period (set_max_delay 8.573 ns from the pin) and
drops hold checks from it.

Every output is timed into 5 pF of board load (set_load on every output),
and every input is timed as driven by a sg13g2_buf_4. The 5 pF load is above
the output pads' Liberty max_capacitance but inside their delay tables. A
heavier load adds delay that the budgets do not include, and a much slower
board edge on an input eats into its budget in the same way. The SDC views
also carry the design's on-chip variation (derates of 0.95 and 1.05 on cell
and net delays) and its clock uncertainty (0.26 ns for setup and 0.05 ns for
hold, on every clock).


Operating modes
===============

The chip has one functional mode and three test modes, each with its own
SDC view.

=======  ==================================================  =========================================
Mode     How it is entered                                   Clocks in its SDC view
=======  ==================================================  =========================================
func     test_mode 0, scan_en 0, after rst_n                 core_clk, lrx_clk, trib_clk, tck, ltx_clk
mbist    from func, by an MBIST_CONTROL update in the TAP    as func
shift    test_mode 1, scan_en 1                              core_clk at 40 ns on every tree
capture  test_mode 1, scan_en 0 for the capture pulse        core_clk at 40 ns on every tree
=======  ==================================================  =========================================

A BIST run starts in the system with the line and tributary clocks running,
so the mbist view is the functional view itself (lodestar_mbist.sdc and
lodestar_func.sdc are identical). In shift and capture the clock muxes put
core_clk on the lrx_clk, trib_clk and tck trees, the reset synchronizers
pass rst_n straight through, and the tester parks lrx_clk, trib_clk and tck
at 0. The test views time every other pin against core_clk with an input
delay of 1.0 to 10.0 ns and an output delay of -1.0 to 10.0 ns, rst_n and
scan_en included. The shift view holds scan_en at 1. The capture view leaves
it free, so the fall of scan_en before the capture pulse meets setup, and
both its edges meet hold, at the scan flops and at the clock gates' test
enables. With scan_en free the capture view also covers every shift path.


Resets and bring-up
===================

rst_n is asynchronous and must be held low for at least four trib_clk cycles
with core_clk, lrx_clk and trib_clk running. tck may be stopped, because rst_n
clears the TAP without it. Each of the four clock domains (core, lrx_clk,
trib_clk and tck) has a reset synchronizer that asserts at once and releases
two edges of its own clock after its source goes inactive. While a domain is
in reset its outputs are 0 (tout_data, tout_sync, tout_valid, ltx_data,
ltx_sof and tdo), and ltx_clk keeps running.

After the core reset releases, an initialization pass writes zero to every
state memory for 260 core cycles (about 2.2 us). Until it ends the core drops
every tributary byte and line word that arrives, and STATUS bit INIT_DONE is
0. A normal start is therefore:

1. Start every clock, with test_mode and scan_en held at 0.
2. Hold rst_n low for at least four trib_clk cycles, then release it.
3. Keep the framer sending line frames with lrx_sof. The deframer aligns on
   the first lrx_sof after the pass.
4. Line transmit starts on its own once the positioner has queued 48 words,
   about 100 core cycles after the pass, whether or not the receive side is
   aligned.

Every reset source and what it does at the ports is summarized below. The
soft resets are pulses of exactly 256 core cycles (2.2 us) from the
configuration logic, which start only after the response to the CONTROL
write has left ltx_data.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Domains
     - When each port takes traffic again
   * - rst_n
     - all four
     - tin: from the first sync slot after the initialization pass.
       lrx: words are dropped during the pass, then the deframer takes the
       next lrx_sof as word 0. ltx: the first ltx_sof follows once 48 words
       are queued. tout: the first cycle after the reset is slot 0, and
       every channel slot has valid 0 until the channel is configured and
       its egress fill reaches 32 bytes. TAP: TMS is ignored for the first
       two tck edges and the TAP stays in Test-Logic-Reset.
   * - LINE_RESET (CONTROL bit 0)
     - lrx_clk, and the core side of both line FIFOs
     - lrx: a word in the first cycle after the pulse may be taken or
       dropped, and the deframer realigns on the next lrx_sof it takes.
       ltx: 0 during the pulse, then a whole frame from word 0, after 48
       words are queued. tin and tout are not reset.
   * - TRIB_RESET (CONTROL bit 1)
     - trib_clk, and the core side of both tributary FIFOs
     - tin: a sync slot in the first cycle after the pulse is used and its
       round is taken in full. tout: slot 0 with tout_sync 1 in the first
       cycle after the pulse, and each channel sends again once its egress
       fill is at 32. Bytes in the tributary FIFOs are lost. lrx and ltx are
       not reset.
   * - MBIST hold
     - core (all but the BIST sequencer), lrx_clk, trib_clk
     - as rst_n, without the TAP. The initialization pass follows the run.
   * - TAP reset (five tck edges with TMS at 1)
     - TAP only
     - the TAP goes to Test-Logic-Reset with IDCODE selected. No other port
       is affected, and an MBIST run in progress carries on.

The interface specification (section Reset behaviour at the ports) gives
the exact outcome of a transfer offered in the first cycle after each reset.


Configuration bring-up
======================

Every register is reached by request packets in slot 48 of the receive line
stream, and the answers come back in slot 48 of the transmit stream. After a
reset every channel is off and sends Cn 0.

1. Read STATUS until INIT_DONE, LINE_ALIGNED and TX_RUNNING are all 1. No
   response can come back before TX_RUNNING is 1.
2. Read CHIP_ID (0x4C4D0001) and NCH_REG (48) to confirm the part and its
   channel count.
3. Read the six chip counters (PACKET_ERRORS to SOF_ERRORS) once to clear
   what the start-up left in them.
4. Write CHANNEL_MODE[c] (0x0100 to 0x012F) for every channel in use (1 E1,
   2 T1, 3 VC-12). The response queue has 16 entries, so keep no more than
   16 requests unanswered. Writing all 48 channels takes at least three line
   frames.
5. Read CHANNEL_ALARM[c] (0x0200 to 0x022F) for each channel. Bit 0 (the
   ingress loss alarm) is set when the new mode takes effect, within two
   frames of the write, and clears once the framer monitor has aligned,
   which takes up to about two multiframes (about 6 ms for T1, less for E1
   and VC-12).

A channel's egress output starts once its egress store has filled to 32
bytes, about one line frame after the far end starts sending it. Bringing a
channel up or down needs no other action.


Test access
===========

In functional use test_mode and scan_en are tied to 0, and tck, tms and tdi
must be driven even when JTAG is not used.

Scan
----

With test_mode at 1, tin_data[7:0] are the eight scan inputs and
tout_data[7:0] the scan outputs, and core_clk clocks every flip-flop. scan_en
at 1 shifts and at 0 captures. Every flip-flop of the design is a scan flop.
The chain lengths below were traced in the logical netlist view (lodestar.v)
from each tin_data pad to its tout_data pad.

=====  ===========  ============  ==========
Chain  Scan input   Scan output   Scan flops
=====  ===========  ============  ==========
0      tin_data[0]  tout_data[0]  1,627
1      tin_data[1]  tout_data[1]  1,626
2      tin_data[2]  tout_data[2]  1,627
3      tin_data[3]  tout_data[3]  1,626
4      tin_data[4]  tout_data[4]  1,627
5      tin_data[5]  tout_data[5]  1,625
6      tin_data[6]  tout_data[6]  1,627
7      tin_data[7]  tout_data[7]  1,627
=====  ===========  ============  ==========

That is 13,012 scan flops. Chain 5 also holds the lockup latch
(scan_lockup_latch) in front of the TAP's TDO flip-flop, the one
falling-edge flop of the design. The latch adds no shift cycle, so chain 5
shifts in 1,625 cycles. The test views time the shift at 40 ns (25 MHz),
where a full load of 1,627 cycles takes 65 us. rst_n reaches the
flip-flops directly in test mode, so
the tester must hold it high while it shifts and captures.

JTAG and memory BIST
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no TRST
pin. Data registers shift least significant bit first, and TDO changes on the
falling edge of tck.

================  =======  ======  ==================  ===========================
Instruction       Code     Length  Capture             Update
================  =======  ======  ==================  ===========================
IDCODE            4'b0001  32      32'h0A5D_1001       none
MBIST_CONTROL     4'b0100  1       0                   1 starts a memory BIST run
MBIST_STATUS      4'b0101  10      current status      none
BYPASS            4'b1111  1       0                   none
================  =======  ======  ==================  ===========================

Every other code selects BYPASS. A run is started by loading MBIST_CONTROL,
shifting in a 1 and passing through Update-DR. It tests every port of all
eight SRAM macros with March C-, holds the mapping logic in reset, and lasts
up to about 10,000 core cycles (a specification estimate). It is then read
by loading MBIST_STATUS and shifting out its 10 bits. Bit 0 is done and bit 1
is fail, and bits 2 to 9 flag the failing macro in the order
ingress_store_even, ingress_store_odd, egress_store_even, egress_store_odd,
framer_state, justification_state, pacing_state and error_counter_store.
Done is 0 from the start of a run until it ends, and a reading of done = 1
also carries the final fail bits. After a run the chip is as after rst_n,
except for the TAP and MBIST_STATUS, so every channel must be configured
again.


Keep-out
========

The north-east corner of the core is kept free for the fab's process
monitor. The square runs from (1,971.96, 1,973.16) to (2,372.64,
2,373.84) um, 400.68 um on a side, and meets the core's north and east
edges. It holds no cells and no rows, and the database blocks Metal1 to
TopMetal1 over it. In the GDS (lodestar.gds) the only shapes inside the
square below TopMetal2, apart from the die and seal ring boundary markers,
are the NWell and pSD edges of the standard cells along its west side, which
reach 0.12 um into it. The process monitor may
therefore use the device layers and every metal and via layer up to
TopMetal1 inside the square, keeping the kit's spacing rules to those cell
edges. TopMetal2 is not free there: twelve horizontal TopMetal2 straps of the
core grid (six VDD and six VSS) cross the square, and TopMetal2 fill lies
between them.


Hand-off views
==============

Every view is written by make handoff from one routed and filled database,
build/lodestar/6_final.odb, and the GDS is the stream-out of that database.
The MANIFEST file of the hand-off folder records the commit, the database
with its sha256 and the sha256 of every view. The figures in these notes
come from the hand-off run of the database whose sha256 begins 51d3e794.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - lodestar.gds
     - layout with seal ring and fill
   * - lodestar.lef
     - abstract, 2,753 um square, with 69 pins on the bond pads'
       TopMetal2 (the core supply pins also carry the grid's TopMetal2
       straps) and every layer obstructed
   * - lodestar.v
     - logical netlist, without the standard-cell and I/O fillers, the
       corner cells, the supply pads and the bond pads
   * - lodestar_pg.v
     - netlist with every cell and its supply pins, for LVS
   * - lodestar_slow.lib, lodestar_typical.lib, lodestar_fast.lib
     - timing models from the functional SDC, one session per corner
   * - lodestar_slow.spef, lodestar_typical.spef, lodestar_fast.spef
     - parasitics per corner
   * - lodestar_func.sdc, lodestar_shift.sdc, lodestar_capture.sdc,
       lodestar_mbist.sdc
     - constraints per mode, with propagated clocks
   * - lodestar.padorder
     - pad order with side, position, instance, cell, signal and centre
   * - lodestar_MODE_CORNER.rpt
     - setup and hold summaries of each mode at each corner

The three SPEF files hold the same extraction, made with the kit's rules at
nominal RC. As in sign-off, the slow file scales every capacitance by 1.12
and the fast file by 0.88 through its C_UNIT header line, and resistance is
unchanged, so the slow file carries maximum and the fast file minimum RC.
The Liberty models are written without the board driver on the inputs and
without the forwarded clock, whose output would otherwise get arcs related to
itself. Whoever uses them must create ltx_clk again as a generated clock
(lrx_clk inverted, divide by 1, on the ltx_clk pin).

Each timing report reads one corner's libraries and SPEF with the hand-off
SDC of one mode, in a session of its own. Setup covers the setup, recovery
and max-delay checks, and hold the hold and removal checks. No endpoint fails
in any mode or corner. The worst slacks (ns) are:

=======  ==========  =========  =============  ============  ==========  =========
Mode     Slow setup  Slow hold  Typical setup  Typical hold  Fast setup  Fast hold
=======  ==========  =========  =============  ============  ==========  =========
func     0.062       0.103      0.624          0.037         0.761       0.015
mbist    0.062       0.103      0.624          0.037         0.761       0.015
shift    1.339       0.103      4.484          0.037         6.116       0.015
capture  1.339       0.103      4.484          0.037         6.116       0.015
=======  ==========  =========  =============  ============  ==========  =========

In func the worst setup path at slow ends in core.justification.filter_fill,
and at typical and fast it is ltx_data[15]. The line transmit outputs have
the least port margin: their setup slack against ltx_clk is 0.328 ns at
slow, 0.624 ns at typical and 0.761 ns at fast, and their hold slack is
above 4.9 ns at every corner. In the test modes the worst setup path is tdo,
launched on the falling edge of the core_clk tree in the TAP. The worst hold
path in every mode and corner ends at egress_store_odd A_DIN[13].

These reports are the hand-off's own summary and do not replace the project's
sign-off run.
