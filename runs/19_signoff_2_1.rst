Run 19: make signoff on release 2.1 alone, from a clean clone
=============================================================

``make signoff`` now builds the current release and only what it is made
of, where it used to build and sign off every release from 1.0 on (run 18,
208.5 minutes). For release 2.1 that is 1.2's patched sources (the two
earlier patches applied to copies of ``rtl/``, ``tb/`` and the
constraints), 2.0's layout of them, and 2.1's ECO on 2.0's routed layout.
It runs every project check of 2.1's layout, signs off 2.1 alone and
compares 2.1's final DEF with run 18's hash in ``runs/final_defs.sha256``.
The build of every release moved to ``make signoff-all``.

A clean clone of commit 4397ba2, placed beside the locked limits, with
``build/`` linked to an empty folder, ran::

    make -j 4 signoff SIGNOFF_ARGS=--release THREADS=8

It took 50.8 minutes (3,048 s): about 9 for 2.0's synthesis, placement,
clock trees and routing with 2.1's synthesis beside them, 5 for 2.1's ECO
stage and layout checks, and 37 for the sign-off. Neither 1.0's layout nor the ECO
layouts of 1.1 and 1.2 were built. The last lines::

    PASS  frozen       7 of 7 items passed, 249 s
    PASS  crossings    14 of 14 items passed, 279 s
    PASS  slack        45 of 45 items passed, 304 s
    PASS  power        8 of 8 items passed, 1751 s
    PASS  mutants      2 of 2 items passed, 2222 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tiadc_corrector_21: 31 passed; not applicable: antenna, levels, faults
    final DEF of 2.1 equals the release run's (68690f63)

2.1's final DEF is byte for byte run 18's (sha256 68690f63...), so every
figure of 2.1 in the README and in the release history stands. The sign-off
figures match run 17's record (setup +29.1 ps at SS, hold +3.8 ps at FF,
89.431 mW, 44,799 synthesized cells, 320,970 um of wire).

The project's checks of 2.1's layout passed as in runs 17 and 18::

    eco swaps: 4 cells, 16 nets on their pins
    PASS  SLVT share 9.3% (4820 of 51745 cells; RVT 36945, LVT 9980), limit 35%
    PASS  hold buffers 1770 of 259671 cells, limit 1770
    CAPTURE CLOCKS PASS: 104 capture flops, 21 clock cells and 25 clock nets compared, 0 changed
    CAPTURE CLOCK WIRES PASS: 104 capture flops, 21 clock cells and 25 clock nets compared, 0 changed
    PASS  lane 2 slow spread   8.2 ps (data minus clock -41.9 to -33.6 ps over 26 flops), limit 50 ps
    PASS  core_clk skew at SS 63.6 ps over 9067 sinks (earliest 201.6 ps at u_estimator.u_totals.stat_q[5]$_DFFE_PP_/CLK), limit 70.0 ps
    abstract and pin order of 2.1 equal views/2.0
    RESET REACH PASS
    eco hold buffers: 0 added, 0 on func-mode hold paths, 0 on shift-mode paths alone
    LATENCY maximum: 16 cycles, limit 18
    SCAN TRACE PASS: 8 chains, 10483 of 10483 scan flops

with the three equivalence proofs (2.1's synthesized netlist against its
sources, its routed netlist against the synthesized one, and 2.0's sources
against 2.1's netlist) and the four-state run.

What was not done
-----------------

* 2.0's own layout checks and sign-off, which ``make signoff-all`` runs:
  2.1's build needs only 2.0's routed database, netlist and DEF.
* The comparison of the final DEF holds only at 8 threads, the count of run
  18. At another count ``make signoff`` says that it did not compare.
