Integration notes
=================

``tiadc_corrector`` is one flat hard block with ten SRAM macros inside. The
chip places one copy beside each 4.9152 GS/s converter, between the converter's
lane outputs to the south and the digital down-converter, which abuts the north
edge. This page lists what the chip must provide and what it gets. The ports
and registers are specified in the interface description, "tiadc_corrector
interface".

Clocks
------

==========  ==========  ===============================================================
Clock       Frequency   Source and requirement
==========  ==========  ===============================================================
core_clk    1228.8 MHz  chip clock generator, the sample clock divided by 4; the
                        down-converter must be clocked from the same root, because
                        its input budget assumes the block's mean clock arrival
fwd_clk0-3  614.4 MHz   forwarded by the converter lanes, duty cycle 50 +/- 3%;
                        phase to core_clk unknown and drifting within +/- 1 entry
                        (1.63 ns) after alignment
hclk        300 MHz     fabric clock, asynchronous to all others
==========  ==========  ===============================================================

A stopped or glitched forwarded clock must be followed by a lane reset and a
new marker from the converter, because the lane's entry count falls behind.

The insertion delays below were measured by ``make handoff`` on the routed
design of run 09, in one timing session a corner, with the extracted SPEF, the
5% OCV derates and the BUFx4_ASAP7_75t_R driving cell of the constraints on
each clock port (its own delay is included). The earliest figure is the early
arrival at the first register clock pin, the latest the late arrival at the
last one, and the mean is the average of early and late over the rising-edge
flops. The port budgets count from the mean, so it is the figure that the top's
tree has to allow for when it balances the down-converter against the block.

==========  ===========  ===============================  ===============================
Clock       Clock pins   SS: earliest, mean, latest (ps)  FF: earliest, mean, latest (ps)
==========  ===========  ===============================  ===============================
core_clk    9,048        205.0, 231.8, 313.9              123.3, 142.9, 181.2
fwd_clk0    290          61.4, 72.5, 80.6                 36.9, 44.4, 49.3
fwd_clk1    290          58.5, 70.9, 78.8                 34.5, 43.5, 48.5
fwd_clk2    290          58.8, 71.4, 79.2                 35.1, 43.7, 48.6
fwd_clk3    290          59.8, 71.5, 79.3                 35.7, 43.7, 48.4
hclk        254          93.5, 105.8, 115.7               54.1, 62.7, 68.8
==========  ===========  ===============================  ===============================

The latest core_clk figure is that of the read registers of one snapshot
SRAM, which the tree builder left on a single net. In scan shift the same
trees carry the scan clock, whose mean arrival over the trees together is
211.7 ps at SS and 130.4 ps at FF.

Resets and start-up
-------------------

All four kinds of reset are independent. A typical start-up is:

1. Hold ``core_rst_n``, ``hresetn`` and ``lane{k}_rst_n`` low with all clocks
   running.
2. Release ``hresetn`` and program the settings (``EST_STEP``,
   ``EST_DEADBAND``, ``IRQ_ENABLE``). The slave takes a transfer in the first
   cycle after release.
3. Release ``core_rst_n`` and the lane resets. The converter sends its marker
   on all four lanes at one sampling instant, on the fourth rising edge of each
   forwarded clock after its lane reset is released or later, with the four
   lanes within two forwarded-clock periods of each other.
4. ``STATUS[0]`` (aligned) rises and ``ddc_valid`` follows 16 core cycles
   later. Set ``CTRL[0]`` to start the estimator.

After a core reset alone the block re-aligns from the lane entry counts with no
new marker, but not after a lane reset until the lanes have started again. After a lane reset or a FIFO overflow or underflow it needs new
markers on all four lanes, so the converter must be reset (or must resend its
marker) and software sees ``EVENTS[0]`` and, when enabled, ``irq``.

``core_rst_n`` and the lane resets are asynchronous and may be asserted at any
time. The clear pin of a synchronizer's first flop catches each one, and from
release 2.2 the logic behind it takes the assertion on the next edge of its
clock, so a reset asserted while that clock is stopped takes effect at its
first edges. From release 2.2 each ``lane{k}_rst_n`` must stay low for at
least one period of ``fwd_clk{k}`` (1.63 ns) with that clock running, so that
the lane's write side resets before the core restarts its reader. Only the core side of the bus handshakes and the
sample stream stop at once. ``hresetn`` is sampled by hclk and is timed like
the other bus inputs.
From release 1.1 the core side of the bus handshakes takes the sampled bus
reset as well, through a reset synchronizer of its own, so core_clk may stop
and restart at any time around a bus reset. Release 1.0 asked for core_clk to
run, or to restart within two hclk cycles of the release of ``hresetn``,
before the first core access after a bus reset.

Pins
----

The pin order below is the team's order for the abutting blocks. Pins are on
M5 on the north and south edges, M4 on the east edge and M6 on the west edge.
The hand-off set lists every pin with its direction, edge, layer and offset in
``tiadc_corrector_pins.txt``, in the order of this table.

==========  ===================================================================
Edge        Order
==========  ===================================================================
south       per lane, west to east: ``lane{k}_rst_n``, ``lane{k}_data[0..5]``,
            ``fwd_clk{k}``, ``lane{k}_data[6..11]``, ``lane{k}_ovr``; lane 0 at
            the west end, each group in its own quarter of the edge, near
            its middle
north       ``ddc_data[0]`` to ``ddc_data[63]`` from west to east, then
            ``ddc_valid``
east        ``core_clk`` at the middle; above it, going north, ``core_rst_n``,
            ``hclk``, ``hresetn``, ``hsel``, ``hready``, ``htrans[0..1]``,
            ``hwrite``, ``hsize[0..2]``, ``haddr[0..15]``, ``hreadyout``,
            ``hresp``, ``irq``, ``hrdata[0..15]``; below it, going south,
            ``hrdata[16..31]``, ``hwdata[0..31]``
west        from south to north ``scan_en``, ``test_mode``, then ``scan_in[k]``
            beside ``scan_out[k]`` for chains 0 to 7
==========  ===================================================================

Port timing
-----------

==========================  ==========================================================
Ports                       Budget
==========================  ==========================================================
lane{k}_data, lane{k}_ovr   valid 230 ps before to 230 ps after each edge of
                            ``fwd_clk{k}`` at the pin
ddc_data, ddc_valid         launched from the block's output registers; 55% of the
                            core period is left to the down-converter, counted
                            from the mean clock arrival inside the block
bus inputs and outputs      1.5 ns against hclk, from the mean clock arrival
scan_in, scan_out           40% of the period of the chain's first (inputs) or
                            last (outputs) clock, from the mean clock arrival
every input                 driven by a cell no stronger than BUFx4_ASAP7_75t_R
every output                at least 4 fF (10 fF on the bus outputs)
==========================  ==========================================================

The hand-off SDCs give these budgets as plain delays against the clocks at
their ports. A budget that counts from the block's own clock arrival then
holds that arrival as a number, and the number differs by corner (the core_clk
mean is 231.8 ps at SS and 142.9 ps at FF), so each mode comes as one SDC a
corner. Each takes, for every such budget, the arrival at the register nearest
the mean: late for input max and output min delays, early for the others, as a
timer does with a reference pin. The header of each file lists the registers
and figures.

With the Liberty models of the routed design of run 09 (``make handoff``),
every input with a budget meets setup and hold when driven through
BUFx4_ASAP7_75t_R, at both corners. The tightest is the hold of the bus write
data, 26.7 ps at SS (``hwdata[27]``) and 7.2 ps at FF (``hwdata[23]``) through
the models, which read the inputs' hold up to 7.1 ps better than the routed
block does. With no driving cell on any port the routed block still meets hold
at every input at FF (the timing of the session that writes the FF model),
where run 06's layout missed it at ``scan_in[5]`` by 0.6 ps. The top must
still drive every input through a cell no stronger than BUFx4_ASAP7_75t_R,
since the budgets and the models assume it.

Inside the block of release 2.2 the worst hold slack is 5.8 ps at FF, and
the worst removal slack 5.2 ps (sign-off of run 24). That margin is small against what a top's own parasitics and
clock tree can take from it, so the top should time hold through the block
flat, with the netlist and SPEF of the hand-off set, and not rely on the
models alone.

Exceptions the top must repeat
------------------------------

The Liberty models leave out every exception with ``-to`` or ``-through``.
Those inside the block (the clock-domain crossings and the lockup latches) do
not reach a pin, but the reset bounds start at the reset pins, and the models
time those pins with plain setup and hold checks against the clocks that they
enter. The top's SDC must replace these checks on the block's pins:

=====================  ====================================  ==========  ==========================================
Pin                    Into                                  Bound       Reason
=====================  ====================================  ==========  ==========================================
``core_rst_n``         core's reset synchronizers            813.8 ps    asynchronous assertion, reaching only the
                       (core and bus handshakes)                         synchronizers' clear pins. Their flops
                                                                         take the reset on core_clk
``core_rst_n``         bus domain's two-flop synchronizer    813.8 ps    tells the bus that the core is in reset
``lane{k}_rst_n``      lane ``k`` reset synchronizer         1627.6 ps   asynchronous, released on ``fwd_clk{k}``
``lane{k}_rst_n``      core's lane ``k`` reset               813.8 ps    holds the lane's read side and stops the
                       synchronizers                                     sample stream, released on core_clk
=====================  ====================================  ==========  ==========================================

Each path is bounded by ``set_max_delay -ignore_clock_latency`` with the
period of the clock it enters, and its hold (removal) check is dropped with
``set_false_path -hold``. In sign-off of run 09 the worst of these bounds at
SS left 598.0 ps (``lane3_rst_n`` into the core's lane 3 synchronizer), so
the top has most of each period for its own reset distribution.

In functional timing the top must also hold ``scan_en`` and ``test_mode`` at 0
by case analysis. In scan shift both are 1 and one scan clock drives all six
clock ports.

Scan
----

There are eight chains, ``scan_in[k]`` to ``scan_out[k]``, shifted at 100 MHz
with ``scan_en`` and ``test_mode`` high. The tester drives one scan clock into
all six clock ports, and capture is clocked the same way, with ``scan_en`` low
and one pulse on all six ports together. The paths between the clock domains
then launch and capture on the same edge. The functional mode only bounds them,
and the shift mode times them against the one scan clock. A lockup latch on
the launching tree stands wherever a chain passes from one clock tree to the
next, so the trees' different insertion delays do not cost a bit.

The scan flops drive only QN, so a chain inverts a bit shifted through it when
it holds an odd number of inversions, flops and inverters together. The chains
of the routed design of run 09, from the chain trace of its scan shift
run on the final netlist:

=====  ============  =====  ======  ==============
Chain  First flops   Flops  Lockup  Shifted bit
=====  ============  =====  ======  ==============
0      lane 0        1,304  1       as shifted in
1      lane 1        1,304  1       as shifted in
2      lane 2        1,304  1       as shifted in
3      lane 3        1,304  1       as shifted in
4      core          1,304  0       as shifted in
5      core          1,304  0       as shifted in
6      core          1,304  0       as shifted in
7      bus           1,301  1       inverted
=====  ============  =====  ======  ==============

Each lane chain starts with the lane's falling-edge capture flops and passes
into the core after the lane's own flops, and chain 7 passes from the hclk
flops into the core. Every chain ends in the core. The reset synchronizers are
not on the chains, and in test mode each one's output is bypassed by its reset
port. A build's chain lengths and lockups are in its scan report
(``build/pnr/scan_chains.txt``).

Power
-----

The supplies VDD and VSS are the block's M7 straps, 0.544 um wide and running
north to south over the core, 19 of each net at a pitch of 10.8 um. The chip's
M8 and M9 grid must cross them and connect to every strap. The static drop
allowed inside the block is 3% of the supply per rail, and the chip's own grid
adds to it. In run 09 the block's own drop was 0.60% on VDD and 0.63% on VSS.

Hand-off views
--------------

``make handoff`` writes the hand-off set to ``build/handoff/`` and checks it:

==========================  ======================================  ========================================
View                        File                                    Written by
==========================  ======================================  ========================================
abstract LEF                ``tiadc_corrector.lef``                 ``make handoff``
Liberty timing models       ``tiadc_corrector_ss.lib``,             ``make handoff``, one corner a session,
                            ``tiadc_corrector_ff.lib``              from the SPEF
pin order                   ``tiadc_corrector_pins.txt``            ``make handoff``, from the routed DEF
SDCs, each mode at SS, FF   ``tiadc_corrector_func_ss.sdc``,        ``make handoff``, from the committed
                            ``tiadc_corrector_func_ff.sdc``,        SDCs and the routed clock arrivals
                            ``tiadc_corrector_shift_ss.sdc``,
                            ``tiadc_corrector_shift_ff.sdc``
netlist, SPEF               ``tiadc_corrector.v``, ``.spef``        ``make final``, copied
GDS                         ``tiadc_corrector.gds``                 ``make gds``, copied
==========================  ======================================  ========================================

The GDS has the standard cells merged, and the SRAMs are the kit's abstracts
with no layout of their own. The abstract LEF blocks M1 to M7 over the whole
die, so the top routes over the block on M8 and M9 only. The Liberty models are
written from the functional SDC without the driving cells, because a driving
cell on a clock port would be counted into every arc of a model and the top
drives the pins itself. ASAP7 has one set of extraction rules, so one SPEF
serves both corners.

The abstract, the two models and the pin order are also kept in the
repository, in ``views/``, and each file's first line names ``make handoff``.
They must equal what ``make handoff`` builds, which the sign-off configuration
compares. After a new layout, ``make release-views`` builds and checks the
hand-off set and copies these four in. The copies in ``views/`` come from
run 09, and the build of release 1.0 (run 11, commit d75eda3) rebuilt them
byte for byte, as run 10 had.

Release 1.1
-----------

Release 1.1 is release 1.0's layout changed by a functional ECO (the bus
reset also resets the core side of the bus handshakes). Its hand-off set is
built the same way into ``build/eco/handoff/`` by ``make eco-handoff`` and
kept in ``views/1.1/``; ``make eco-release-views`` copies it in. The abstract
LEF and the pin order are byte for byte those of release 1.0, because the ECO
keeps the outline, the pins and every 1.0 cell in place. The port budgets and
the exceptions that the top must repeat are unchanged. The new path from the
sampled bus reset into the core's reset synchronizer lies inside the block.
Chain 7 holds one flop more than in 1.0 (1,302), the sampled bus reset, which
adds one inversion: in release 1.1 a bit comes out of chain 7 as it was
shifted in, where release 1.0's chain 7 inverts it. The test patterns must
follow the release.

The clock trees are 1.0's with the new flops on their leaves. The insertion
delays of release 1.1 (``make eco-handoff`` in run 12) differ from the table
above only for two clocks:

==========  ===========  ===============================  ===============================
Clock       Clock pins   SS: earliest, mean, latest (ps)  FF: earliest, mean, latest (ps)
==========  ===========  ===============================  ===============================
core_clk    9,050        205.7, 232.6, 314.6              123.7, 143.4, 181.6
hclk        255          93.6, 106.4, 119.5               54.1, 63.0, 71.4
==========  ===========  ===============================  ===============================

Release 1.2
-----------

Release 1.2 is release 1.1's layout changed by a second functional ECO (each
lane's write side watches core_clk and a stop ends alignment). Its hand-off
set is built into ``build/eco/eco/handoff/`` by ``make eco-eco-handoff`` and
kept in ``views/1.2/``; ``make eco-eco-release-views`` copies it in. The
abstract LEF and the pin order are byte for byte those of release 1.1. The
port budgets and the exceptions that the top must repeat are unchanged, and
the two new crossings (the core beat into each lane, each lane's stall flag
into the core) lie inside the block.

The block's behaviour changes where core_clk stops while the forwarded clocks
run: a stop of 16 core cycles or more ends alignment, sets EVENTS[0] and the
lanes' overflow bits, and needs a lane reset of all four lanes or a core reset
before ``ddc_valid`` comes back. A FIFO error of any cause now also drops the
frames still in the correction path, so ``ddc_valid`` falls up to 15 cycles
earlier than in 1.1 after an overflow, an underflow or such a stop.

The ECO adds 36 flops on the lane trees (nine a lane) and 17 on the core_clk
tree, each a scan flop on a chain of its own tree, which changes the chains'
lengths and their inversion (``make eco-eco-scan-shift`` in the build of
run 13):

=====  =====  ==============
Chain  Flops  Shifted bit
=====  =====  ==============
0      1,315  inverted
1      1,324  as shifted in
2      1,313  inverted
3      1,317  inverted
4      1,304  as shifted in
5      1,304  as shifted in
6      1,304  as shifted in
7      1,302  as shifted in
=====  =====  ==============

The lanes' capture flops and the cells of their clock paths are 1.1's cell
for cell, and their clock nets connect the same pins. The router moved the
wires of 6 of those 24 nets near pins, by a short jog or a via shifted
along a pin (``make eco-eco-capture-clock-wires``). The new lane flops hang on other leaves of their lane's tree,
some at the far end of a leaf, so the latest insertion delay of the lane
trees grows while the earliest stays. Insertion delays of release 1.2 (``make
eco-eco-handoff`` in the build of run 13):

==========  ===========  ===============================  ===============================
Clock       Clock pins   SS: earliest, mean, latest (ps)  FF: earliest, mean, latest (ps)
==========  ===========  ===============================  ===============================
core_clk    9,067        205.9, 233.4, 319.1              123.9, 143.9, 183.9
fwd_clk0    299          62.2, 74.0, 87.3                 37.3, 45.2, 53.6
fwd_clk1    299          60.1, 72.5, 83.6                 35.3, 44.4, 51.4
fwd_clk2    299          60.3, 73.6, 92.2                 35.8, 44.9, 57.8
fwd_clk3    299          60.4, 73.5, 98.7                 36.0, 44.8, 63.4
hclk        255          93.7, 106.5, 119.6               54.2, 63.1, 71.4
==========  ===========  ===============================  ===============================

Release 2.0
-----------

Release 2.0 is release 1.2's design laid out anew: synthesized, scanned,
placed, clocked and routed again in ``build/eco/eco/new/`` with the same
outline and pins. Its hand-off set is built there by ``make
eco-eco-new-handoff`` and kept in ``views/2.0/``; ``make
eco-eco-new-release-views`` copies it in. The abstract LEF and the pin order
are byte for byte those of release 1.2 (``make eco-eco-new-abstract-equal``,
part of the layout's checks). The block's behaviour, the port budgets and the
exceptions that the top must repeat are 1.2's.

The models and the hand-off SDCs change with the new clock trees, whose
buffers are SLVT. Every tree is shorter, so the top must balance core_clk
against the down-converter with the new mean. Insertion delays of release 2.0
(``make eco-eco-new-handoff`` in the development build of run 15):

==========  ===========  ===============================  ===============================
Clock       Clock pins   SS: earliest, mean, latest (ps)  FF: earliest, mean, latest (ps)
==========  ===========  ===============================  ===============================
core_clk    9,067        172.3, 195.0, 265.2              109.6, 129.1, 160.9
fwd_clk0    299          52.5, 61.7, 68.5                 34.3, 40.6, 45.2
fwd_clk1    299          51.7, 61.6, 68.5                 33.3, 40.5, 45.1
fwd_clk2    299          51.1, 62.2, 69.0                 32.1, 40.9, 45.5
fwd_clk3    299          52.5, 61.9, 68.9                 34.1, 40.5, 45.3
hclk        255          81.3, 92.2, 100.5                49.9, 57.5, 63.3
==========  ===========  ===============================  ===============================

In scan shift the mean arrival over all trees is 178.0 ps at SS and 117.7 ps
at FF. The scan chains are stitched afresh under 1.0's rules, so their
lengths and inversions differ from 1.2's and the test patterns must follow
the release (``make eco-eco-new-scan-shift``):

=====  =====  ==============
Chain  Flops  Shifted bit
=====  =====  ==============
0      1,311  inverted
1      1,311  inverted
2      1,311  inverted
3      1,311  inverted
4      1,311  inverted
5      1,311  inverted
6      1,311  inverted
7      1,306  as shifted in
=====  =====  ==============

Release 2.1
-----------

Release 2.1 is release 2.0's routed layout with four gates swapped by an ECO
(``build/eco/eco/new/eco/``): in each lane's reset synchronizer the bypass
mux is now the kept OA22 cell ``u_laneN.u_reset_sync.u_bypass_mux``, in the
place of 2.0's OA222. No cell moved, and the clock trees, the scan chains and
the capture flops are 2.0's, so the insertion delays and the chain table
above hold for 2.1 too. Its hand-off set is built by ``make
eco-eco-new-eco-handoff`` and kept in ``views/2.1/``. The abstract LEF and
the pin order are byte for byte 2.0's (``make eco-eco-new-eco-abstract-equal``).
The Liberty models are written again from the ECO layout's extraction and
their tables differ from 2.0's in small amounts, so the top should take
2.1's models with its layout.

The function, the port budgets and the exceptions that the top must repeat
are unchanged. With test_mode at 0 each lane reset port now reaches only the
clear pins of its two reset synchronizers and one input of each of their
bypass muxes (the kept cell in the lane, 2.0's AO32 in the core side), which
test_mode holds off, so the top's functional timing blocks them by the same
case analysis.

Release 2.2
-----------

Release 2.2 is release 2.1's design with three patches, laid out anew in
``build/eco/eco/new/eco/eco/`` with 2.1's layout settings behind 2.1's
outline, pins and pin order. Its hand-off set is built there by ``make
eco-eco-new-eco-eco-handoff`` and kept in ``views/2.2/``. The abstract LEF
and the pin order are byte for byte 2.1's (``make
eco-eco-new-eco-eco-abstract-equal``), and the port budgets are unchanged.
The top must repeat the reset exceptions of the table above, now with the
core's new synchronizers behind the same pins.

The function changes as the interface's tables give it: the faults listed
there for releases up to 2.1 are mended, and the readers start at a level of
2 entries, so the stream starts one entry sooner after the markers. The
models, the SDCs and the chains are new. Insertion delays of release 2.2
(``make eco-eco-new-eco-eco-handoff`` in the development build of run 24):

==========  ===========  ===============================  ===============================
Clock       Clock pins   SS: earliest, mean, latest (ps)  FF: earliest, mean, latest (ps)
==========  ===========  ===============================  ===============================
core_clk    9,082        176.1, 198.3, 272.0              112.2, 129.6, 166.8
fwd_clk0    299          51.8, 62.4, 69.2                 33.1, 40.9, 45.5
fwd_clk1    299          52.8, 63.5, 70.6                 33.9, 41.7, 46.7
fwd_clk2    299          51.5, 62.1, 69.1                 32.8, 40.8, 45.3
fwd_clk3    299          51.2, 62.1, 69.2                 32.5, 40.8, 45.3
hclk        270          82.8, 91.6, 100.0                51.3, 57.0, 62.4
==========  ===========  ===============================  ===============================

In scan shift the mean arrival over all trees is 180.8 ps at SS and 118.1 ps
at FF. The chains of release 2.2 (``make eco-eco-new-eco-eco-scan-shift``):

=====  =====  ==============
Chain  Flops  Shifted bit
=====  =====  ==============
0      1,313  inverted
1      1,313  inverted
2      1,313  inverted
3      1,313  inverted
4      1,313  inverted
5      1,313  inverted
6      1,313  inverted
7      1,312  as shifted in
=====  =====  ==============

The checks of ``make handoff`` (and ``make check-handoff``) are:

* The views agree with each other and with the die: pins and directions of
  the LEF, both models, the SPEF and the pin order against the netlist, and
  the LEF size against the DEF.
* The pin order follows the table above, edge by edge, with ``core_clk``
  within one pin pitch of the east edge's middle and each lane group in its
  quarter of the south edge.
* Every line of each SDC is a plain SDC command or a comment, and every
  exception stands under its reason. Each SDC is then read alone, with the
  kit's cells, the SRAM views and the netlist, in a timing session that holds
  nothing of the sign-off command, and any warning or error fails.
* The routed block is timed under each hand-off SDC at its corner and under
  the committed SDC, and no port may come out looser under the hand-off copy.
  At the outputs it comes out up to 34.5 ps tighter, because a timer credits an
  output's reference register with the clock path that it shares with the
  launching one, which a plain number cannot give.
* Each Liberty model is timed at a top that drives every input through the
  driving cell of the specification, with the budgets of its corner's
  functional SDC, and every input with a budget must meet setup and hold.
  The models read the inputs' slack up to 7.1 ps better than the routed block.

``make handoff-selftest`` runs each check on a broken copy of one view and
expects it to fail: a LEF pin turned around, a renamed Liberty pin, a narrower
die, two swapped pins, an SDC pin pattern that matches nothing, the committed
SDC in place of the hand-off copy, an SDC without driving cells, and a scan
input whose earliest arrival is 20 ps sooner.

Some figures rest on the SRAMs' typical-only views: the timing through the
macros inside both models (with a 10% derate on the macros), and the static
drop.
