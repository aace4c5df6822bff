Sixth flow: clock fanout, clock-pin slew and the ECO's rerouted nets
====================================================================

The fifth flow's sign-off run (``fifth_flow.rst``) failed three items
outside the routing tool item: fanout 16 on two tree root buffers,
clock-pin slew over 150 ps at typical on 41 register pins, and one enable
net at 308.8 fF against 300. The release build repeated that flow exactly
(``release_1_0.rst``). We looked for the causes on its databases, changed
the tree stage and the ECO, and built the changed flow from the release
build's placement, which the changes do not touch. RTL d435bf0.

Fanout
------

The tree builder leaves out the buffers of H-tree levels shorter than its
buffer distance (400 um), so a subtree's root can drive every buffer of a
lower level. The root of the tck tree (clkbuf_0_core.jtag_tap.status_sync.clk)
and the root under one justification gate copy each drove 16 level-4
buffers. The leaf splits below add loads to parent nets too.

``limit_clock_fanout`` now splits the loads of every clock net over 8 by
place into groups of at most 8. A buffer whose input net has room gets a
copy for each group but the nearest, at the group's centre and fed from
the same net, so no level is added. Elsewhere each group gets a buf_16 of
its own a level down. The pass repeats until no clock net is over, and
fails the stage otherwise.

Clock-pin slew
--------------

We listed every register and SRAM clock pin over 0.15 ns of slew at the
slow corner on the release build's global route. 81 pins on 39 nets were
over, worst 0.529 ns. Sign-off's worst pin, trib_tx's tout_sync at
228.6 ps at typical, read 0.518 ns here. The nets fell into four kinds:

=================================  ====  ============  =========================================
Kind                               Nets  Slew at slow  Cause
=================================  ====  ============  =========================================
tck tree leaves                    9     0.25-0.46     buf_16 300 to 440 um from its six
                                                       registers; the registers lie close
                                                       together, so no span split applied
egress FIFO read clock leaf        1     0.52          tout_sync hangs on a net of tree buffers
                                                       1,288 um across
SRAM clock pin on a split copy     1     0.53          the copy was placed by the macro's
                                                       centre, then moved to its edge, 264 um
                                                       from the pin
row clock gates                    28    0.15-0.22     the kit's one gate size drives a register
                                                       80 to 250 um away directly
=================================  ====  ============  =========================================

Of sign-off's 41 register pins over 150 ps at typical, 33 are tck
registers, 7 are pacer row registers and one is tout_sync.

The tree stage (``flow/lodestar/clock.tcl``) now takes a macro pin's own
place, not the macro's centre, and repairs clock slew on the global
route's parasitics, before the branches are balanced and once after. A net
with a sink over the threshold at slow is repaired at its driver. A gate
or mux gets a buf_16 beside it that takes all its loads. A buffer's loads
are grouped to 150 um, and each group more than 75 um from the buffer gets
a copy of it at the group's centre. The leaf split of the tree builder's
output no longer skips a leaf whose parent net is full, since the fanout
limit now follows it.

Nets that the ECO routes again
------------------------------

The fifth flow's capacitance miss was the enable net of pacer
channel_rows[4]'s clock gate and its two copies below the egress SRAM row.
On the first route's extraction it had 240 fF of wire behind a nor2_1. The
ECO sized the driver up to nor2_2, whose limit is the same 300 fF, and the
ECO's route of the changed net came back with 300 fF of wire, 308.8 fF in
all. The incremental route works in a fuller layout than the first route,
and nothing judged the net again before sign-off.

The ECO's func and test sessions now look at every net whose pins, cells
or places the repair changed, which are the nets the ECO routes again. One
whose standard-cell driver carries more than 70% of its Liberty load limit
at the slow corner gets a buf_4 beside the driver that takes over its
loads, and setup and hold are repaired once more after it.

Trials
------

Both trials started from the release build's placement, which these
changes do not reach, and ran the tree, test-hold, global-route, route,
ECO and final stages. The first repaired clock slew to 0.18 ns at slow and
ran at 6 threads beside other work. Its final database failed sign-off's
clock-pin slew on 4 pacer row registers, worst 173.6 ps at typical on
channel_rows[11].row[4], whose gate drives it 185 um away. On the global
route that pin had read 0.153 ns at slow, under the threshold. The second
trial, commit 11035fc at 8 threads, repairs to 0.12 ns. Its tree stage
found 81 pins over 0.12 ns on 50 nets, buffered 39 drivers and copied 21
buffers, and after balancing left 2 pins over (worst 0.193 ns), which the
second pass buffered. Its ECO first stopped on GRT-0703 (below), and ran
through with commit bb2b8d7's change from 10 threads on. Sign-off ran on
each final database with ``--only`` and its own output folder: slack,
clocks, electrical, routing, antenna and parasitics on both, and placement,
grid, corners, sdc, constrained, exceptions, IR and power on the first
(DRC, LVS and the function checks on neither).

==============================  ==================  ==================  ==================
Figure                          Release 1.0         First trial         Second trial
==============================  ==================  ==================  ==================
clock pins over 0.15 ns at      81 on 39 nets,      18 on 18 nets,      not listed
slow on global route (1)        worst 0.529 ns      worst 0.215 ns
global route setup / hold (ns)  -0.251 / +0.032     -0.209 / +0.025     -0.148 / +0.003
detailed route                  8 passes, 0 left    8 passes, 0 left    6 passes, 0 left
ECO setup on estimates (ns)     +0.134              +0.121              not read (2)
final setup / hold (ns)         +0.043 / +0.030     -0.094 / +0.030     +0.027 / +0.029
sign-off fanout                 16 on two roots     passes              passes
sign-off capacitance            308.8 fF of 300     passes              passes
sign-off clock-pin slew at      41 pins, worst      4 pins, worst       0 pins, worst
typical                         228.6 ps            173.6 ps            103.6 ps
sign-off port register skew     passes              passes              passes
core_clk registers at slow,     1.981 to 2.637      1.997 to 2.676      2.006 to 2.768
func (routed extraction, ns)    (mean 2.371)        (mean 2.353)        (mean 2.367)
same in shift                   1.810 to 2.637      1.898 to 2.676      1.920 to 2.768
                                (0.546 under)       (0.445 under)       (0.436 under)
SRAM clock pins at slow (ns)    1.796 to 2.372      1.879 to 2.034      1.880 to 2.086
cell area (um2)                 1,622,544           1,629,700           1,629,672
==============================  ==================  ==================  ==================

(1) Our own listing of register and SRAM clock pins: on the release
build's global-route database, and on the first trial's tree database with
a global route of its own.
(2) The session's own figures came after its final global route, which
leaves the routed nets without wire in the timer; bb2b8d7 reads the
extraction again before them.

The ECO's second look at nets that it routes again buffered 10 of them in
the first trial and 6 in the second, at 226 to 294 fF on drivers limited
to 300 fF. In both trials sign-off found no capacitance, slew or fanout pin
over its limit in any mode or corner (worst fanout 7). In the second trial
no register clock pin was over 150 ps at typical either (worst 103.6 ps at
positioner channel_row[4].rd[1]), and port register skew passed in every
mode and corner. The electrical and clocks checks then fail only on their
own item that nothing is left under the pending rows, which stay until a
whole sign-off run of a ``make signoff`` build shows the same.

Setup after the ECO
-------------------

In the first trial the ECO's func session read setup +0.121 ns on its
estimates, and the extraction after its route read -0.094 ns on one
endpoint (justification sample_channel[0] to filter_fill[6]), which
sign-off confirmed to the picosecond. The release build went from +0.134
to +0.043 ns on the same step. The route of the changed nets costs up to
0.2 ns on the paths they carry, and the 0.1 ns setup margin does not cover
that.

We tried a second ECO round that repairs on the first round's own
extraction. Its setup repair brought the endpoint to +0.093 ns, and then
stopped on GRT-0703 (no segment connects to the pin position) while the
incremental global route updated a resized gate's net. Taking the antenna
diodes out first, and clearing the database's route guides as well, gave
the same error. The flow keeps one ECO round.

The second trial's ECO then stopped on the same error in its first round,
at the first move of setup repair. The ECO now repairs with no incremental
global route open and routes the changed nets globally once the repair is
done (commit bb2b8d7). With that, the second trial's func session added 82
cells and took out the wires of 114 nets, the test session added 2 hold
buffers, the route of the changes reached 0 violations, and the antenna
rounds found 27, 1 and 0 nets. The final extraction read setup +0.027 ns
and hold +0.029 ns, and sign-off's slack check passed all 84 items. The
committed script also reads the extraction again before its own figures,
a reporting step that the trial did not have.

What failed or went unchecked
-----------------------------

* The first trial's setup miss of -0.094 ns. The second trial met setup by
  0.027 ns on the same kind of path, so the ECO's route can still take up
  to 0.2 ns from a path that its 0.1 ns margin covers only in part.
* The second ECO round, which stopped on GRT-0703.
* The trials ran only part of sign-off: DRC, LVS, the function and logic
  checks, crossings, IR and the record were not run on the second trial's
  database.
* The trials reused the release build's placement through content stamps
  rather than running ``make signoff`` from a clean checkout. In the first
  trial the ECO's stamps were renewed by hand after an edit to the ECO
  script that did not change its first round's commands. In the second, a
  make started with 80309f5's tree script was stopped after it had
  rewritten the tree stage's stamp; the stamp was put back by hand and the
  trial went on with 11035fc's tree script.
* SRAM clock pins come up to 80 ps after the earliest func register at
  slow in the second trial.
