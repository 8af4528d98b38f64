Run 18: release 2.1, built with 1.0, 1.1, 1.2 and 2.0 from a clean clone
=========================================================================

Release 2.1 is commit 86c12fa. A clean clone of it, placed beside the locked
limits so that ``lock`` ran in the same run, with ``build/`` linked to an
empty folder, ran::

    make -j 4 signoff SIGNOFF_ARGS=--release THREADS=8

It built 1.0's layout, the ECOs of 1.1 and 1.2, 2.0's new layout beside
1.0's, and the ECO of 2.1 on 2.0's routed layout, with every project check
of each layout, and signed off the five in turn under the release bars in
208.5 minutes::

    SIGNOFF PASS tiadc_corrector: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_eco12: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_20: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_21: 31 passed; not applicable: antenna, levels, faults

The final DEFs of 1.0, 1.1, 1.2 and 2.0 are byte for byte run 15's (sha256
d931ba45..., e364748b..., ed9275d8... and 53bfcc38...), and 2.1's equals
the development build of run 17 (68690f63...). Lines of 2.1's sign-off::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 399 s
    PASS  slack        45 of 45 items passed, 431 s
    PASS  crossings    14 of 14 items passed, 1101 s
    PASS  power        8 of 8 items passed, 2348 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tiadc_corrector_21: 31 passed; not applicable: antenna, levels, faults

The 2.1 layout's checks passed as in run 17: the swap plan (4 cells, 16
nets), the ECO (4 added, 4 removed, 0 moved, 18 nets routed), the capture
clocks with their wires, the ECO's hold cells (0 added) and both self-tests,
the reset listing on the routed netlist, the three equivalence proofs, the
abstract against 2.0's, the targets and scan shift. The views of
``views/2.1/`` were rebuilt equal (``rebuilt``), and the LEF and pin order
are byte for byte 2.0's.

Before and after
----------------

Release 2.0's figures are run 15's; release 2.1's are this run's sign-off
and ``make eco-eco-new-eco-targets`` in the same build. Slack in ps.

=====================================  ==================  ==================
Figure                                 Release 2.0         Release 2.1
=====================================  ==================  ==================
func-mode ``other`` crossing entries   1 (lane resets,     none
                                       1,096 crossings)
crossing items                         15 of 15            14 of 14
cells added, removed, moved            --                  4, 4, 0
nets routed anew                       --                  16
placed cells                           51,745              51,745
hold cells                             1,770               1,770
setup func SS, TT, FF                  +29.1, +176.6,      +29.1, +176.6,
                                       +181.6              +181.6
setup shift SS, TT, FF                 +387.8, +468.3,     +387.8, +468.3,
                                       +514.8              +514.8
hold func SS, TT, FF                   +13.3, +15.0, +3.8  +13.3, +15.0, +3.8
hold shift SS, TT, FF                  +13.3, +15.1, +3.8  +13.3, +15.1, +3.8
lane spread SS / FF, lane 0            6.2 / 4.5 ps        6.2 / 4.5 ps
lane 1                                 8.1 / 6.5 ps        8.1 / 6.5 ps
lane 2                                 8.2 / 8.2 ps        8.2 / 8.2 ps
lane 3                                 7.2 / 4.9 ps        7.2 / 4.9 ps
core_clk insertion, skew (SS)          265.2, 63.6 ps      265.2, 63.6 ps
power on the workload (TT)             89.4307 mW          89.4306 mW
=====================================  ==================  ==================

.. image:: images/run17_layout_2_1.png

What was not done
-----------------

* CI ran on a clean clone of 8bc7d50 (run 17), whose code is the release's;
  86c12fa adds only sign-off figures.
* The items of run 17 stay open as listed there and in the README.
