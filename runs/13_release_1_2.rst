Run 13: release 1.2, the core_clk stop ECO on the 1.1 layout, SIGNOFF PASS
===========================================================================

Release 1.2 makes a core_clk stop while the forwarded clocks run end
alignment instead of sending overwritten or out-of-step frames. The fix came
after sign-off of release 1.1, so it was made as a second functional ECO, on
1.1's routed layout. All three releases were built from a clean clone of
commit 113fa5f into an empty build folder, with one command at 8 threads::

    make -j 4 signoff SIGNOFF_ARGS=--release THREADS=8

It built release 1.0 through GDS, its hand-off views and checks and its whole
sign-off, then the copy patched for 1.1, its synthesis, the ECO stage on
1.0's routed database, its GDS, views, checks and sign-off, and then the same
for the copy patched again for 1.2, with the ECO stage on 1.1's routed
database, and the project's checks on all three layouts. The build took
115.2 minutes in all, about 35 of them in each release's sign-off. Nothing
stands in ``signoff/pending`` or ``tb/pending``.

The three verdicts::

    SIGNOFF PASS tiadc_corrector: 29 passed; not applicable: lock, frozen,
    antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_eco: 30 passed; not applicable: lock,
    antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_eco12: 30 passed; not applicable: lock,
    antenna, levels, faults

The clone stood outside the work folder, where the locked limits are not at
hand, so sign-off's ``lock`` check had nothing to compare in this run (N/A in
all three). Run from the work folder on the same commit, ``signoff run
--only lock`` passed for each of the three configurations.

Release 1.2 (``signoff/tiadc_corrector_eco12.toml``)::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 253 s
            note: placement: frozen.except allows 484 changes
    PASS  electrical   13 of 13 items passed, 328 s
    PASS  slack        45 of 45 items passed, 342 s
    PASS  crossings    15 of 15 items passed, 362 s
            note: listed with a reason, and not verified: other/core_rst_n,
            other/lane0_rst_n
    PASS  lvs          7 of 7 items passed, 394 s
    PASS  equiv        6 of 6 items passed, 1373 s
    PASS  bench        20 of 20 items passed, 1478 s
    PASS  coverage     3 of 3 items passed, 1561 s
    PASS  rtl          7 of 7 items passed, 1760 s
            note: not a full proof: 2006 of 32817 compare points rest on
            20000 random cycles
    PASS  drc          3 of 3 items passed, 1828 s
    PASS  ir           2 of 2 items passed, 1912 s
    PASS  gatesim      24 of 24 items passed, 2014 s
    PASS  mutants      2 of 2 items passed, 2110 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tiadc_corrector_eco12: 30 passed; not applicable: lock,
    antenna, levels, faults

The ``other/lane0_rst_n`` entry is the lane resets' redundant term in the
new flops' data logic (see The ECO stage). The mutants check leaves the
three survivors of release 1.1, with the same arguments.

Cause and fix
-------------

In release 1.1 the lane FIFO's level is computed on the read side alone, from
4-bit pointers, and the write side never sees the reader. While core_clk is
stopped the writers go on and overwrite entries, and after the restart the
reader sees the true level modulo 16. Where that lands between the underflow
and overflow thresholds nothing is flagged and the reader goes on over
overwritten entries with the lanes out of step; where a flag is raised, the
frames already read in the first cycles after the restart still leave with
``ddc_valid`` high. The patch (``eco/core_clk_stop.patch``, applied after
the 1.1 patch) sends a beat and a live flag from the core to each lane's
write side through a two-flop synchronizer. The write side raises a stall
flag once it has seen five equal samples of the beat, and the core counts the
flag's rise, through its own synchronizer, as an overflow of that lane. The
FIFO error is registered and drops every frame in the correction path, and
it aborts a busy snapshot capture. The review of the patch (rows Q1 to Q6 of
the review table) found two faults, a snapshot that completed with an
overwritten last word and a 32-cycle window after a core reset in which the
flags were ignored; the version built here has both fixes.

``make core-clk-stop-case`` runs the bench's ``test=core_clk_stop`` alone on
1.1's and on 1.2's RTL: 4,211 stops of 1 to 2,000 core cycles at eight
phases against the forwarded clocks, with matched, spread and skewed lanes,
each followed by a lane or a core reset, and stops in the marker search, in
count alignment, around a core reset and on a snapshot's last word. On 1.1's
RTL 2,968 of them fail. The failures by kind, from its log::

    1617  frame K lane L: expected X, got Y
    1055  frame K sent in cycle C after the restart, its taps reach into
          the entry read at the restart
     238  ddc_valid high up to cycle C after the restart, so frames read
          after the restart were sent
      58  EVENTS E, overflow not shown on every lane

The summary and one case of each kind, from the CI run of the same commit
(``make core-clk-stop-case``)::

    1.2 case on 1.1's RTL: 2968 failures, as expected
    core_clk stop FAIL: stop of 32 core cycles, matched +0/8 lanes, at 0.94
      of the fwd_clk0 period, core edge 6 mod 8, core reset after: 212
      errors, first: 86556582 ps: frame 106303 lane 1: expected 14123, got
      14107 (delay -81 gain 32444 offset -95)
    core_clk stop FAIL: stop of 6 core cycles, matched +0/8 lanes, at 0.44
      of the fwd_clk0 period, core edge 1 mod 8, lane reset after: 1 errors,
      first: 20989927 ps: frame 25701 sent in cycle 14 after the restart, its
      taps reach into the entry read at the restart
    core_clk stop FAIL: stop of 6 core cycles, matched +0/8 lanes, at 0.94
      of the fwd_clk0 period, core edge 0 mod 8, core reset after: 1 errors,
      first: 19116612 ps: ddc_valid high up to cycle 15 after the restart, so
      frames read after the restart were sent
    core_clk stop FAIL: stop of 24 core cycles, matched +3/8 lanes, at 0.07
      of the fwd_clk0 period, core edge 5 mod 8, lane reset after: 1 errors,
      first: 838605084 ps: EVENTS 00000011, overflow not shown on every lane
    core_clk stop: 4211 cases, 2968 failed
    core_clk stop: alignment ended after 2054 stops; stops under 16 core
      cycles went on 272 times and ended 1168 times; count alignment went on
      after 40 of 612 stops
    core_clk stop: captures hit by a stop ended aborted 0 times and valid 36
      times
    BENCH FAIL

A stop of 32 core cycles is one whole pointer range of 16 entries, the case
that the level cannot show: the reader sees the level unchanged, no flag is
raised, and 212 frames with samples from overwritten entries leave with
``ddc_valid`` high.

On 1.2's RTL all pass::

    core_clk stop: 4211 cases, 0 failed
    core_clk stop: alignment ended after 3293 stops; stops under 16 core
      cycles went on 259 times and ended 1181 times; count alignment went on
      after 29 of 612 stops
    core_clk stop: captures hit by a stop ended aborted 24 times and valid 12
      times
    BENCH PASS

The ECO stage
-------------

The equivalence checker compared the 1.1 netlist with the netlist
synthesized from the twice patched RTL register by register and listed 199
registers whose inputs differ, 53 of them new. Their fan-in cones in the
patched netlist hold 1,055 cells and read 896 nets from outside. The stage
started from 1.1's routed database, whose DEF is byte for byte run 12's, and
took 3.4 minutes (1.1's took 3.0 in the same build):

=========================================  ============  ==========
Figure                                     Goal          Run 13
=========================================  ============  ==========
cells moved                                0             0
cells added                                at most 2103  1,532
cells removed                              --            484
cells resized                              --            0
nets routed anew (sign-off's count)        at most 5998  3,495
=========================================  ============  ==========

The 1,532 cells are the 1,055 of the cones, the 53 new registers, 8
buffers of the first slew repair, 248 of the setup repair on the estimates,
29 hold buffers, and in the second round on the first round's extracted wires
33 buffers of the slew repair, 5 hold buffers and 101 of the setup repair.
The 34 hold buffers all lie on func-mode hold paths (``make eco-eco-holds``);
1.1's ECO had added 385, 324 of them on shift-mode paths alone. The 484
removed are the old cones' logic and hold buffers, listed in
``signoff/tiadc_corrector_eco12.removed.toml``. The 36 new lane flops joined
the chain of their own lane and the 17 new core_clk flops chains of the
core_clk tree. The first round's extraction left 159 pins over their slew
limit, which the second round mended; the setup repair aims at 1.1's worst
setup slack and reached it within 0.5 ps:

================================  ===============  ===============
Stage of the ECO (flow, ps)       setup func SS    hold shift FF
================================  ===============  ===============
1.1, as read                      +23.7            +10.2
new cells placed                  -406.1           -65.3
routed, round 1                   -31.0            +5.0
routed, round 2                   +23.2            +9.7
================================  ===============  ===============

The stage held the lanes' 104 capture flops and the 20 cells of their clock
paths as they were, and no new flop hangs on one of their clock nets
(``make eco-eco-capture-clocks``: 104 capture flops, 20 clock cells and 24
clock nets compared, 0 changed). The detailed router still moved the wires of
six of those 24 nets near pins while it routed new nets beside them
(``make eco-eco-capture-clock-wires`` fails on them), a short jog or a via
shifted along a pin; marking the nets dont_touch and routing them first in a
trial gave the same layout. The lane spread below, which these wires feed,
moved by at most 0.4 ps per lane and corner.

Before and after
----------------

Figures from each configuration's sign-off report in this run.

==================================  ==============  ==============  ==============
Figure                              Release 1.0     Release 1.1     Release 1.2   
==================================  ==============  ==============  ==============
setup, func SS                      +33.3 ps        +33.1 ps        +33.0 ps
hold, func SS                       +16.0 ps        +17.9 ps        +17.9 ps
setup, func TT                      +186.7 ps       +186.7 ps       +187.7 ps
hold, func TT                       +12.4 ps        +15.4 ps        +15.5 ps
setup, func FF                      +186.8 ps       +186.8 ps       +187.6 ps
hold, func FF                       +6.5 ps         +8.9 ps         +7.5 ps
setup, shift SS                     +348.9 ps       +348.0 ps       +345.1 ps
hold, shift SS                      +16.0 ps        +17.9 ps        +17.9 ps
setup, shift TT                     +435.9 ps       +435.1 ps       +432.8 ps
hold, shift TT                      +12.4 ps        +15.4 ps        +15.5 ps
setup, shift FF                     +484.8 ps       +484.1 ps       +482.2 ps
hold, shift FF                      +6.5 ps         +8.9 ps         +7.5 ps
placed cells                        53,232          53,287          54,335
cell area                           8,351.9 um2     8,352.1 um2     8,474.2 um2
synthesized cells                   46,212          46,278          46,274
registers                           10,447          10,450          10,503
wire length                         324,105.7 um    329,311.2 um    363,399.5 um
vias                                515,084         517,948         546,292
power (TT, workload)                89.71 mW        89.74 mW        90.45 mW
IR drop, worst rail                 0.63%           0.63%           0.63%
line coverage                       99.3%           99.3%           99.4%
branch coverage                     98.9%           98.9%           98.9%
mutants caught, all                 96.7%           96.7%           96.7%
mutants caught, control             95.0%           90.0%           90.0%
bench simulation time               18.5 s          21.7 s          20.8 s
timed endpoints                     42,778          42,788          43,000
endpoints under exceptions          688             692             716
cells added                         --              755             1,532
cells removed                       --              700             484
cells resized                       --              0               0
cells moved                         --              0               0
nets rerouted                       --              1,856           3,495
hold buffers added, all             --              385             34
hold buffers, func-mode paths       --              61              34
hold buffers, shift-mode alone      --              324             0
ECO stage run time                  --              3.0 min         3.4 min
==================================  ==============  ==============  ==============

The hold buffers by mode come from ``make eco-holds`` and ``make
eco-eco-holds`` on the same layouts. The ECO added 34.1 mm of wire (10%) and
0.7 mW; it routed 2,560 nets anew in its first round and 254 in its second.
Where the wire went was not broken down.

Lane spread per lane (``make lane-spread``, ``make eco-lane-spread`` and
``make eco-eco-lane-spread``), the spread of data minus clock arrival over
each lane's 26 capture flops, limit 50 ps:

======  ===============  ===============  ===============
Lane    1.0, SS / FF     1.1, SS / FF     1.2, SS / FF
======  ===============  ===============  ===============
0       3.3 / 4.4 ps     3.3 / 4.4 ps     3.1 / 4.4 ps
1       5.6 / 7.1 ps     5.6 / 7.1 ps     5.7 / 6.9 ps
2       6.9 / 7.1 ps     6.9 / 7.1 ps     7.3 / 7.3 ps
3       5.8 / 6.1 ps     5.8 / 6.1 ps     6.0 / 6.1 ps
======  ===============  ===============  ===============

The routed 1.0 and 1.1 designs are those of run 12: their final DEFs are
byte for byte run 12's. The ECO's final DEF of 1.2 equals, byte for byte,
that of the development build made from the same sources before this run.
The abstract LEF and the pin order of release 1.2 equal release 1.1's (and
1.0's), and the built views equal those kept in ``views/1.2/``.

Project checks
--------------

All three layouts passed the project's checks in this build:

=================================  ================  ================  ==================
Check                              Release 1.0       Release 1.1       Release 1.2
=================================  ================  ================  ==================
latency (limit 18)                 15 and 16         15 and 16         15 and 16
four-state run                     no unknown        no unknown        no unknown
starting utilization (56%)         55.70%            1.0's start       1.0's start
floorplan and scan targets         pass              pass, routed DEF  pass, routed DEF
lane spread (50 ps)                3.3 to 7.1 ps     3.3 to 7.1 ps     3.1 to 7.3 ps
core_clk insertion, skew (SS)      313.9, 72.8 ps    314.6, 72.8 ps    319.1, 76.5 ps
SLVT share (35%)                   9.8%              9.9%              10.5%
capture clocks against the start   --                pass              pass
hand-off checks                    pass              pass              pass
Liberty models, worst input hold   26.7 SS, 7.2 FF   27.1 SS, 7.7 FF   30.1 SS, 8.8 FF
scan shift                         10,429 flops      10,430 flops      10,483 flops
equivalence, RTL to synthesized    full proof        full proof        full proof
equivalence, synthesized to        full proof        full proof        full proof
routed
=================================  ================  ================  ==================

The scan shift passed through all eight chains of each layout; in 1.2 the
chains hold 1,315, 1,324, 1,313, 1,317, 1,304, 1,304, 1,304 and 1,302 flops,
and chains 0, 2 and 3 invert a shifted bit. Clock insertion delays of release
1.2 at SS (earliest, mean, latest) and FF, from this build's hand-off step:

=========  =====================  =====================
Clock      SS (ps)                FF (ps)
=========  =====================  =====================
core_clk   205.9, 233.4, 319.1    123.9, 143.9, 183.9
fwd_clk0   62.2, 74.0, 87.3       37.3, 45.2, 53.6
fwd_clk1   60.1, 72.5, 83.6       35.3, 44.4, 51.4
fwd_clk2   60.3, 73.6, 92.2       35.8, 44.9, 57.8
fwd_clk3   60.4, 73.5, 98.7       36.0, 44.8, 63.4
hclk       93.7, 106.5, 119.6     54.2, 63.1, 71.4
=========  =====================  =====================

The lane trees' latest figures grew by up to 19.4 ps against 1.1's (fwd_clk3,
79.3 ps at SS in 1.1), because new lane flops hang at the far ends of
leaves; the capture flops' spread moved by at most 0.4 ps.

Not run or not clean
--------------------

``make eco-eco-capture-clock-wires`` fails: the detailed router moved the
wires of six of the 24 clock nets of the capture flops near pins (see The ECO
stage). The lane resets' crossings into the 36 new lane flops pass sign-off
as scheme ``other``, on their reason and not verified by it. The core_clk
tree has 3.5 ps of its 80 ps skew budget left. The core_clk stop case, the
bus-reset case and monitor with its self-test and the sign-off checks
``lock``, ``design`` and ``bench`` of 1.2's sources are CI steps, and passed
in the CI run of this commit beside this build (19 steps, 21.0 minutes).
``make eco-eco-capture-clocks-selftest`` failed each of its two broken
copies with its own message in the development build. Release 1.2 keeps the
open items of 1.1 and adds those that the README lists for it.

.. image:: images/run13_eco_cells.png

The cells that the ECO added, with the macros for bearings
(``make eco-eco-cells-picture``).
