Run 12: release 1.1, the bus-reset ECO on the 1.0 layout, SIGNOFF PASS
======================================================================

Release 1.1 fixes release 1.0's one restriction at the bus: with core_clk
stopped during a core access and restarted more than two hclk cycles after a
bus reset, the first core access after the reset could take the abandoned
access's answer. The fix came after sign-off, so it was made as a functional
ECO on 1.0's routed layout. Both releases were built from a clean clone of
commit 97ad9c1 into an empty build folder, with one command at 8 threads::

    make -j 4 signoff SIGNOFF_ARGS=--release THREADS=8

It built release 1.0 through GDS, its hand-off views and checks and its whole
sign-off, then the patched copy of the sources, its synthesis, the ECO stage
on 1.0's routed database, the ECO's GDS, hand-off views and checks and its
whole sign-off, with the project's checks on both layouts. The build took
86.2 minutes in all, about 34 of them in release 1.0's sign-off and 37 in release 1.1's. Nothing stands in ``signoff/pending`` or ``tb/pending``.

Release 1.0 (``signoff/tiadc_corrector.toml``)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        45 of 45 items passed, 340 s
    PASS  crossings    11 of 11 items passed, 360 s
    PASS  equiv        6 of 6 items passed, 365 s
    PASS  bench        20 of 20 items passed, 1098 s
    PASS  rtl          7 of 7 items passed, 1231 s
            note: not a full proof: 2005 of 32649 compare points rest on
            20000 random cycles
    PASS  drc          3 of 3 items passed, 1754 s
    PASS  mutants      2 of 2 items passed, 2042 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tiadc_corrector: 30 passed; not applicable: frozen, antenna,
    levels, faults

Release 1.1 (``signoff/tiadc_corrector_eco.toml``)::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 314 s
            note: placement: frozen.except allows 700 changes
    PASS  slack        45 of 45 items passed, 379 s
    PASS  crossings    12 of 12 items passed, 478 s
    PASS  equiv        6 of 6 items passed, 563 s
    PASS  coverage     3 of 3 items passed, 676 s
    PASS  rtl          7 of 7 items passed, 1132 s
            note: not a full proof: 2010 of 32658 compare points rest on
            20000 random cycles
    PASS  bench        20 of 20 items passed, 1409 s
    PASS  gatesim      24 of 24 items passed, 2154 s
    PASS  mutants      2 of 2 items passed, 2189 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tiadc_corrector_eco: 31 passed; not applicable: antenna,
    levels, faults

Cause and fix
-------------

The core took a request once its synchronized level had been high for two
core cycles, and a bus reset reached the core side only as a dropped request.
With core_clk stopped after the core had taken a request, the bus side reset,
waited four cycles and launched the next access, so when core_clk came back
the request line had never been seen low. The core finished the abandoned
access and acknowledged it, and the bus side took that answer for the new
access. The patch (``eco/bus_reset.patch``) resets the core side of both
handshakes from the bus reset as the bus side samples it (``hresetn_q``),
through a core_clk reset synchronizer that clears at once, blocks every effect
of an access while that reset is asserted, and makes a new access wait for an
abandoned memory read. The first version of the patch took ``hresetn`` itself
and reset only the handshake. Its review found that an abandoned access could
still write or take a settings word at the first edge of a restarted
core_clk, and that a pulse on ``hresetn`` between hclk edges reset the core
side alone and let one write happen twice (review rows P1 to P4). The version
built here has both fixes.

The bench's ``test=bus_reset`` gained 120 abandoned accesses with core_clk
stopped and back 0 to 200 hclk cycles after the release, or while the next
access waits. ``make bus-reset-case`` runs them alone on both releases' RTL.
On 1.0's RTL 49 of them fail, every one a read of DELAY_3 (387h) that returns
GAIN_1's value with OKAY::

    bus-reset case on 1.0's RTL: 49 failures, as expected
    first pass 20, abandoned read of GAIN_1, core_clk stopped 4.1 ns after
      the request, back 3 hclk cycles after hresetn rose: DELAY_3 reads
      00007ebc, OKAY, after 2 wait cycles; expected 00000387 with OKAY
    first pass 21, abandoned read of GAIN_1, core_clk stopped 4.5 ns after
      the request, back 3 hclk cycles after hresetn rose: DELAY_3 reads
      00007ebc, OKAY, after 2 wait cycles; expected 00000387 with OKAY
    bus reset with core_clk stopped: 120 abandoned accesses, 60 writes of
      which 60 took effect
    BENCH FAIL

On the patched RTL all pass::

    bus reset with core_clk stopped: 120 abandoned accesses, 60 writes of
      which 7 took effect
    BENCH PASS
    BUS-RESET MONITOR PASS: 751 launches, 750 takes, 0 errors

The ECO stage
-------------

The equivalence checker compared the 1.0 netlist with the netlist synthesized
from the patched RTL register by register and listed 107 registers whose
inputs differ (111 compare points, none undecided), three of them new. Their
fan-in cones in the patched netlist hold 343 cells and read 205 nets from
outside. The stage started from 1.0's routed database and took 3.6 minutes:

=========================================  ============  ==========
Figure                                     Goal          Run 12
=========================================  ============  ==========
cells moved                                0             0
cells added                                at most 901   755
cells removed                              --            700
cells resized                              --            0
nets routed anew (sign-off's count)        at most 2212  1,856
nets whose pins changed (the stage's)      --            1,142
=========================================  ============  ==========

The 755 cells are the 343 of the cones, the three new registers, 5 buffers of
the slew repair, one behind a tie cell, 18 of the setup repair and 385 hold
buffers (377 on the estimates, 8 in a second round on the extracted wires). The 700 removed are
the old cones' logic and hold buffers, listed in
``signoff/tiadc_corrector_eco.removed.toml``. The new flop ``hresetn_q`` joined
chain 7 ahead of ``u_ahb.addr_q[4]``. The first round's extraction left shift
mode at -50.6 ps of hold on new crossing paths, which the second round mended:

================================  ===============  ===============
Stage of the ECO (flow, ps)       setup func SS    hold shift FF
================================  ===============  ===============
1.0, as read                      +23.7            +0.5
new cells placed                  +3.8             -57.8
routed, round 1                   +23.7            -50.6
routed, round 2                   +23.7            +10.2
================================  ===============  ===============

Before and after
----------------

Figures from each configuration's sign-off report in this run.

==========================  ============  ============
Figure                      Release 1.0   Release 1.1
==========================  ============  ============
setup, func SS              +33.3 ps      +33.1 ps
hold, func SS               +16.0 ps      +17.9 ps
setup, func TT              +186.7 ps     +186.7 ps
hold, func TT               +12.4 ps      +15.4 ps
setup, func FF              +186.8 ps     +186.8 ps
hold, func FF               +6.5 ps       +8.9 ps
setup, shift SS             +348.9 ps     +348.0 ps
hold, shift SS              +16.0 ps      +17.9 ps
setup, shift TT             +435.9 ps     +435.1 ps
hold, shift TT              +12.4 ps      +15.4 ps
setup, shift FF             +484.8 ps     +484.1 ps
hold, shift FF              +6.5 ps       +8.9 ps
placed cells                53,232        53,287
cell area                   8,351.9 um2   8,352.1 um2
synthesized cells           46,212        46,278
registers                   10,447        10,450
wire length                 324,105.7 um  329,311.2 um
vias                        515,084       517,948
power (TT, workload)        89.71 mW      89.74 mW
IR drop, worst rail         0.63%         0.63%
line coverage               99.3%         99.3%
branch coverage             98.9%         98.9%
mutants caught, all         96.7%         96.7%
mutants caught, control     95.0%         90.0%
bench wall time             23.0 s        25.0 s
timed endpoints             42,778        42,788
endpoints under exceptions  688           692
cells added                 --            755
cells removed               --            700
cells resized               --            0
cells moved                 --            0
nets rerouted               --            1,856
==========================  ============  ============

The routed 1.0 design is the one of runs 09 to 11: its final DEF is byte for
byte run 11's. The ECO's final DEF equals, byte for byte, that of the ECO
built from the same sources in the development build folder before this run.
The abstract LEF and the pin order of release 1.1 equal release 1.0's.

Project checks
--------------

Both layouts passed the project's checks in this build:

=================================  ==========================  ==========================
Check                              Release 1.0                 Release 1.1
=================================  ==========================  ==========================
latency (limit 18)                 15 and 16 cycles            15 and 16 cycles
four-state run                     no unknown                  no unknown
starting utilization (56%)         55.70%                      55.70% (1.0's start)
floorplan and scan targets         pass                        pass, on the routed DEF
lane spread (50 ps)                3.3 to 7.1 ps               3.3 to 7.1 ps
core_clk insertion, skew (SS)      313.9, 72.8 ps              314.6, 72.8 ps
SLVT share (35%)                   9.8%                        9.9%
hand-off checks                    pass                        pass
Liberty models, worst input hold   26.7 ps SS, 7.7 ps FF       27.1 ps SS, 7.7 ps FF
scan shift                         8 chains, 10,429 flops      8 chains, 10,430 flops
equivalence, RTL to synthesized    full proof                  full proof
equivalence, synthesized to        full proof                  full proof
routed
=================================  ==========================  ==========================

Clock insertion delays of release 1.1 at SS (earliest, mean, latest) and FF,
from this build's hand-off step; the fast lane trees are 1.0's:

=========  =====================  =====================
Clock      SS (ps)                FF (ps)
=========  =====================  =====================
core_clk   205.7, 232.6, 314.6    123.7, 143.4, 181.6
hclk       93.6, 106.4, 119.5     54.1, 63.0, 71.4
=========  =====================  =====================

Not run or not clean
--------------------

The bus-reset case and the bus-reset monitor with its self-test are CI steps
and were run in this build after the sign-off, all passing; the monitor's
self-test failed each of its three broken copies with its own message. The
layout tool's repair counted the net from ``hresetn_q`` towards the bus
reset's synchronizer as open to coupling from switching neighbours (up to
0.73 of the supply on its estimate). No limit and no sign-off check judges
crosstalk, and the net was not respaced or shielded. The release 1.1 mutants check
leaves three survivors, one more than 1.0 (the bus side's settle count,
which the patch made equivalent; argument in the specification). The bench
does not abandon a memory read with core_clk stopped, and the first snapshot
read after a bus reset that abandons one during a capture can wait up to 512
core cycles, which the review measured at 127 of the bus's 128 cycles.

.. image:: images/run12_eco_cells.png

The cells that the ECO added, with the macros for bearings
(``make eco-cells-picture``).
