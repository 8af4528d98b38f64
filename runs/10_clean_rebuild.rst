Run 10: clean rebuild of the closed design, SIGNOFF PASS against the record
===========================================================================

A clean clone of commit 1418177 (run 09's design, its committed hand-off
views and the figures that it recorded) was built at 8 threads into an empty
build folder: ``make gds handoff targets check-floorplan latency xcheck
equivalence equivalence-final`` and the scan shift of the final netlist took
14.2 minutes, and ``make signoff`` without ``--record`` then found everything
current and ran the whole sign-off in 34.7 minutes.

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 463 s
    PASS  slack        45 of 45 items passed, 690 s
    PASS  clocks       25 of 25 items passed, 1444 s
    PASS  ir           2 of 2 items passed, 1505 s
    PASS  drc          3 of 3 items passed, 1793 s
    PASS  rtl          7 of 7 items passed, 1793 s
            note: not a full proof: 2017 of 32649 compare points rest on
            20000 random cycles
    PASS  gatesim      24 of 24 items passed, 1894 s
    PASS  mutants      2 of 2 items passed, 2000 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tiadc_corrector: 30 passed; not applicable: frozen, antenna,
    levels, faults

The final DEF is byte for byte run 09's, although run 09 was built at 6
threads, and the four views that ``make handoff`` rebuilt equal the committed
ones. Every recorded figure came out the same: worst setup 0.033328 ns (func
SS), worst hold 0.006535 ns (FF), cell area 8,351.9 um2, 53,232 placed cells,
power 89.71 mW, wire 324 mm. Only the bench's wall time moved with the
machine's load (22.5 s for the twelve runs, 26.2 s in run 09). The slack by
mode and corner is the table of run 09.

The project's checks in the same build passed: lane spread 3.3 to 7.1 ps,
core_clk insertion 313.9 ps and skew 72.8 ps, SLVT share 9.8%, starting
utilization 55.70%, the floorplan and scan targets, latency 15 and 16 cycles,
the four-state run, equivalence of the synthesized and the routed netlist
with the RTL, the hand-off checks, and the scan shift of the eight chains.

.. image:: images/run10_final.png
