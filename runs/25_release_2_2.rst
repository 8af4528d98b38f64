Run 25: release 2.2, make signoff from a clean clone
=====================================================

Release 2.2 is commit 13c7faf. A clean clone of it, placed beside the locked
limits so that ``lock`` ran in the same run, with ``build/`` linked to an
empty folder, ran::

    make -j 4 signoff SIGNOFF_ARGS=--release THREADS=8

It built 1.2's patched sources, 2.0's layout of them, 2.1's ECO on 2.0's
routed layout and 2.2's new layout, ran every project check of 2.2's layout,
signed off 2.2 under the release bars and compared its final DEF with run
24's, in 29.1 minutes::

    SIGNOFF PASS tiadc_corrector_22: 31 passed; not applicable: antenna, levels, faults
    final DEF of 2.2 equals the release run's (df8346c0)

The final DEFs of 2.0 and 2.1 in the same build folder are byte for byte
run 18's (53bfcc38... and 68690f63...). Lines of the sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 147 s
    PASS  slack        45 of 45 items passed, 186 s
    PASS  crossings    15 of 15 items passed, 233 s
    PASS  bench        20 of 20 items passed, 562 s
    PASS  power        8 of 8 items passed, 871 s
    PASS  mutants      2 of 2 items passed, 1198 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s

``record`` holds the run's figures within 2% of run 24's, so every figure
of 2.2 in the README and the release history stands for this run too. The
project checks of the layout passed as in run 24: floorplan and scan,
latency (16 cycles), the four-state run, both equivalence proofs, the
abstract against 2.1's, the reset check on both netlists with its self-test
on 2.1's netlist (``core_rst_n: ... 1271 not allowed``), the targets and the
scan shift simulation (``SCAN PASS: 8 chains, 2821 shift cycles``).

CI, the same as ``.ci/run``, ran on a clean clone of 829ce65 (13c7faf with
the lane reset width watch and run 24's record) beside this
sign-off with an empty HOME: ``ci: 28 passed, 0 failed`` in 272 s of wall
time.

Not run
-------

``make signoff`` signs off 2.2 alone; ``make signoff-all`` followed in run
26. No functional review of 2.2's released sources has been done, which
stands in ``signoff/pending``.
