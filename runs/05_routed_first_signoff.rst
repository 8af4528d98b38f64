Run 05: clock trees, routing and the first whole sign-off
=========================================================

The back end from run 04's flow, with the statistics macros one grid step
apart: clock trees, setup and hold repair over both modes at both corners,
global and detailed routing, fill and the GDS merge (``make final gds``,
8 threads), then the first whole ``signoff run``.

.. image:: images/run05_final.png

Back end
--------

The first routed build left one router marker: the two statistics macros
abutted, and the upper one's lowest M4 pin lay 48 nm from the lower one's M4
obstruction. A reroute with another seed did not clear it, so the floorplan
now leaves one 2.16 um grid step between them, which moved the outline to a
core of 205.74 x 102.87 um. The first trial of sign-off's timing checks on the
routed design failed three ways, each fixed in the flow before this run:

==========================================  ===================================================
Sign-off item (trial)                       Fix
==========================================  ===================================================
110 inputs with no buffer before logic      input buffers before the clock tree
hold and removal in shift, -104 ps          shift mode loaded as two more scenes for repair
``scan_en`` slew 387 ps at SS               the enable nets repaired with case analysis lifted
SRAM-leaf clock slew 69.9 ps at TT          each SRAM hung on the leaf of its gate's tree
                                            nearest a register, that leaf's driver upsized
==========================================  ===================================================

Figures of the routed build:

======================================  ======================================
Figure                                  Value
======================================  ======================================
global route                            23.6% of tracks, no overflow
router rule violations                  0
worst setup, hold (flow, SS and FF)     +35.0 ps, +7.5 ps
core_clk insertion delay, skew (SS)     281.2 ps, 39.9 ps over 9,048 sinks
lane spread, SS and FF                  3.9 to 7.0 ps on every lane
SLVT share of cells                     7.8% (4,316 of 55,024)
final utilization                       61.25%, every row filled
scan shift on the final netlist         8 chains of 1,301 to 1,304, all pass
======================================  ======================================

Hold repair added about 4,900 buffers, most of them for the shift mode on D
pins of flops fed from the shorter lane and bus trees.

Whole sign-off
--------------

Every check passed but one:

::

    FAIL  structure    6 of 7 items passed, 108 s
            fail unread_input: 5 unread inputs not listed under [[allow]]
            what = "unread_input": htrans[0], hwdata[28], hwdata[29],
            hwdata[30], hwdata[31]
    PASS  slack        45 of 45 items passed, 964 s
    PASS  drc          3 of 3 items passed, 2108 s
            note: 23858 markers lie in 16 rules that stock blocks break too,
            and are not judged
    PASS  rtl          7 of 7 items passed, 2144 s
            note: not a full proof: 2017 of 32649 compare points rest on
            20000 random cycles
    PASS  gatesim      24 of 24 items passed, 2273 s
    PASS  mutants      2 of 2 items passed, 2399 s
    figures: bench_samples_per_cycle=4 synth_cells=46138 die_area_um2=22063
    core_area_um2=21164 cell_area_um2=8504.2 power_mw=90.137
    setup_slack_ns=0.040733 hold_slack_ns=0.002971
    SIGNOFF FAIL tiadc_corrector (not signed off): 27 passed; failed: structure

The slave never reads ``htrans[0]``, which only tells a sequential transfer
from a non-sequential one, nor ``hwdata[31:28]``, since no register has those
bits. They are now listed under ``[[allow]]`` with that reason. Run 06 is the
whole sign-off after that change.
