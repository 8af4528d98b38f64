Run 28: release 2.2 with its third patch, make signoff from a clean clone
=========================================================================

Release 2.2 is commit d262ec5, which adds ``eco/hold_uncertainty.patch``
(run 27). A clean clone of it, placed beside the locked limits so that
``lock`` ran in the same run, with ``build/`` linked to an empty folder,
ran::

    make -j 4 signoff SIGNOFF_ARGS=--release THREADS=8

It built 1.2's patched sources, 2.0's layout of them, 2.1's ECO on 2.0's
routed layout and 2.2's new layout with its three patches, ran every project
check of 2.2's layout, signed off 2.2 under the release bars and compared
its final DEF with the recorded one, in 52.7 minutes (CI ran beside it for
its first 7 minutes)::

    SIGNOFF PASS tiadc_corrector_22: 31 passed; not applicable: antenna, levels, faults
    final DEF of 2.2 equals the release run's (df8346c0)

The final DEFs of 2.0 and 2.1 in the same build folder are byte for byte
run 18's (53bfcc38... and 68690f63...). Lines of the sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 234 s
    PASS  slack        45 of 45 items passed, 340 s
    PASS  crossings    15 of 15 items passed, 353 s
    PASS  sdc          25 of 25 items passed, 1103 s
    PASS  bench        20 of 20 items passed, 1113 s
    PASS  power        8 of 8 items passed, 1348 s
    PASS  mutants      2 of 2 items passed, 2029 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=89.542 period_ns=0.8138 setup_slack_ns=0.027507 hold_slack_ns=0.005171 ...

The figures are run 24's. The project checks of the layout passed as in run
27: floorplan and scan, latency, the four-state run, both equivalence
proofs, ``abstract and pin order of 2.2 equal views/2.1``, the reset check
on both netlists (``RESET REACH PASS``) with its self-test on 2.1's netlist
(``core_rst_n: ... 1271 not allowed``), the targets and the scan shift
simulation (``SCAN PASS: 8 chains, 2821 shift cycles``).

CI, the same as ``.ci/run``, ran on a clean clone of d262ec5 beside this
sign-off with an empty HOME: ``ci: 28 passed, 0 failed`` in 418 s of wall
time.

Not run
-------

``make signoff`` signs off 2.2 alone, and ``make signoff-all`` was not run
again: releases 1.0 to 2.1 are unchanged, and their missing ``-hold`` on the
storage flops' clock pins stands among the known weaknesses. No functional
review of 2.2's released sources has been done (``signoff/pending``). The
layout picture is run 24's, of the same DEF.

.. image:: images/run24_layout_2_2.png
