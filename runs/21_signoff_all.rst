Run 21: make signoff-all, every release from 1.0 to 2.1, from a clean clone
===========================================================================

``make signoff-all`` keeps the build of every release that ``make signoff``
ran until run 19: 1.0's layout from ``rtl/``, the ECOs of 1.1 and 1.2 on it,
2.0's new layout from 1.2's patched sources, and 2.1's ECO on 2.0's routed
layout, each with its project checks and its sign-off under the release
bars, one sign-off at a time, and then the comparison of all five final
DEFs with run 18's hashes in ``runs/final_defs.sha256``.

A clean clone of commit 8027f74, placed beside the locked limits, with
``build/`` linked to an empty folder, ran::

    make -j 4 signoff-all SIGNOFF_ARGS=--release THREADS=8

It exited 0 after 92.5 minutes (5,551 s), with nothing else running on the
machine. The five sign-offs ended about 17, 34, 54, 71 and 92 minutes after the
start, in the order of the releases (the times of their report folders). The summary lines and the DEF
comparison, as printed::

    SIGNOFF PASS tiadc_corrector: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_eco12: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_20: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_21: 31 passed; not applicable: antenna, levels, faults
    final DEF of 1.0 equals the release run's (d931ba45)
    final DEF of 1.1 equals the release run's (e364748b)
    final DEF of 1.2 equals the release run's (ed9275d8)
    final DEF of 2.0 equals the release run's (53bfcc38)
    final DEF of 2.1 equals the release run's (68690f63)

Every final DEF is byte for byte run 18's, so every release's figures in
the README and in the release history stand, and the layout is the one
drawn in run 17 (``images/run17_layout_2_1.png``). Lines of 2.1's
sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 130 s
    PASS  slack        45 of 45 items passed, 170 s
    PASS  crossings    14 of 14 items passed, 328 s
    PASS  routing      6 of 6 items passed, 603 s
    PASS  power        8 of 8 items passed, 733 s
    PASS  drc          3 of 3 items passed, 950 s
    PASS  mutants      2 of 2 items passed, 1098 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_samples_per_cycle=4 synth_cells=44799 die_area_um2=22063 core_area_um2=21164 cell_area_um2=8215.7 wire_length_um=3.2097e+05 power_mw=89.431 ...

The project's own checks printed their self-test lines, each seen to fail
on its planted fault, for example::

    holds self-test: FAIL  eco hold cell hold_fault (BUFx2_ASAP7_75t_R) beside hold4453 (HB2xp67_ASAP7_75t_R)
    lane spread self-test logic: FAIL  lane 1: capture path passes fault_inv_a (INVx1_ASAP7_75t_R), neither a buffer nor a delay cell

The same target took 208.5 minutes in run 18, when it was ``make signoff``
at commit 86c12fa. Each sign-off step ran about half as long here (2.1's
power check ended at 733 s against 2,348 s in run 18, its mutants at 1,098
s). The build is the same, so the difference lies in the machine and what
ran beside run 18; its cause was not looked for.

What was not done
-----------------

* The comparison of the final DEFs holds only at 8 threads, the count of
  run 18. At another count the target says that it did not compare.
* The review cases of release 2.1 (``make -k review-cases``) are not part
  of either sign-off target and were not run here.
