Run 11: release 1.0, SIGNOFF PASS with the release bars
=========================================================

Release 1.0 was built from a clean clone of commit d75eda3
into an empty build folder, with one command at 8 threads::

    make -j 4 signoff SIGNOFF_ARGS=--release THREADS=8

It ran synthesis through GDS, the hand-off views and their checks, the
project's target checks, the latency and four-state simulations, both
equivalence proofs and the scan shift of the final netlist, and then the
whole sign-off with the release bars, under which nothing may be pending.
The build took 43.6 minutes in all, about 36 of them in the sign-off command.
Nothing stands in ``signoff/pending`` or ``tb/pending``.

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 381 s
    PASS  lvs          7 of 7 items passed, 403 s
    PASS  slack        45 of 45 items passed, 422 s
    PASS  crossings    11 of 11 items passed, 1181 s
    PASS  clocks       25 of 25 items passed, 1195 s
    PASS  bench        20 of 20 items passed, 1394 s
    PASS  rtl          7 of 7 items passed, 1490 s
            note: not a full proof: 2005 of 32649 compare points rest on
            20000 random cycles
    PASS  coverage     3 of 3 items passed, 1841 s
    PASS  drc          3 of 3 items passed, 1936 s
    PASS  ir           2 of 2 items passed, 1977 s
    PASS  mutants      2 of 2 items passed, 2151 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tiadc_corrector: 30 passed; not applicable: frozen, antenna,
    levels, faults

Against the closure run
-----------------------

The routed design is the one that run 09 recorded and run 10 rebuilt: the
final DEF is byte for byte run 10's, and the four views that ``make handoff``
rebuilt equal the committed ones in ``views/`` (``rebuilt`` 4 of 4).

=====================================  ==============  ==============
Figure                                 Run 10          Run 11
=====================================  ==============  ==============
setup, func SS (worst)                 +33.3 ps        +33.3 ps
setup, shift SS                        +348.9 ps       +348.9 ps
hold, func and shift FF (worst)        +6.5 ps         +6.5 ps
hold, func and shift SS                +16.0 ps        +16.0 ps
TNS, every mode and corner             0               0
placed cells                           53,232          53,232
cell area                              8,351.9 um2     8,351.9 um2
power (TT, workload)                   89.71 mW        89.71 mW
IR drop, worst rail                    0.63%           0.63%
wire length                            324.1 mm        324.1 mm
core_clk insertion, skew (SS)          313.9, 72.8 ps  313.9, 72.8 ps
lane spread                            3.3 to 7.1 ps   3.3 to 7.1 ps
coverage, lines and branches           99.3%, 98.9%    99.3%, 98.9%
mutants, all and control               29/30, 19/20    29/30, 19/20
bench, 12 runs                         22.5 s          21.0 s
rtl compare points on random cycles    2,017           2,005
=====================================  ==============  ==============

Only two figures moved. The bench time follows the machine's load. The
``rtl`` check settles most compare points by proof and draws random cycles
for the rest, so the count left to simulation varies from run to run; the
full proof of the same step by the equivalence checker (``make
equivalence``) passed in this build, as did the one of the routed netlist
(``make equivalence-final``).

The project's checks in the same build passed: latency 15 and 16 cycles
(limit 18), the four-state run with no unknown on a control output, starting
utilization 55.70%, the floorplan and scan targets, SLVT share 9.8%, the
hand-off checks (SDCs read alone, driving cells, both models at every input,
pin order), and the scan shift of the eight chains (2,803 shift cycles).

Clock insertion delays at SS (earliest, mean, latest) and FF, from this
build's hand-off step:

=========  =====================  =====================
Clock      SS (ps)                FF (ps)
=========  =====================  =====================
core_clk   205.0, 231.8, 313.9    123.3, 142.9, 181.2
fwd_clk0   61.4, 72.5, 80.6       36.9, 44.4, 49.3
fwd_clk1   58.5, 70.9, 78.8       34.5, 43.5, 48.5
fwd_clk2   58.8, 71.4, 79.2       35.1, 43.7, 48.6
fwd_clk3   59.8, 71.5, 79.3       35.7, 43.7, 48.4
hclk       93.5, 105.8, 115.7     54.1, 62.7, 68.8
=========  =====================  =====================

Not run or not clean
--------------------

``make final-picture`` failed once after the run, with the layout viewer
exiting non-zero after it had read the DEF and no message in its log. The
same command then passed in seven reruns and wrote the picture below; the cause was
not found.

.. image:: images/run11_release.png
