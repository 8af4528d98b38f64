Run 08: run 06's design rebuilt from an empty build folder
==========================================================

Run 06 was made on a build folder that was already current, so nothing showed
that the committed files rebuild the same design. Here a clean clone of commit
95d2f97 (the design of run 06, with the die area goal in the limits and
coverage in CI) was built from an empty build folder at 4 threads:
``make gds handoff targets check-floorplan latency xcheck equivalence
equivalence-final``, then ``make signoff`` without ``--record``, so that the
sign-off compared its figures with those that run 06 recorded.

The flow from synthesis to the hand-off views took 16.6 minutes, and the whole
sign-off 73 minutes beside other jobs. Synthesis, placement and the final DEF
came out byte for byte the same as run 06's, which had been made at 8 threads,
and the same again when the back end was rerun at 2 threads.

::

    PASS  equiv        6 of 6 items passed, 700 s
    PASS  slack        45 of 45 items passed, 1969 s
    PASS  rtl          7 of 7 items passed, 2554 s
    PASS  gatesim      24 of 24 items passed, 3986 s
    PASS  drc          3 of 3 items passed, 4019 s
    PASS  mutants      2 of 2 items passed, 4297 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tiadc_corrector: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every slack equals run 06's to the last digit (worst setup 0.040733 ns at func
SS, worst hold 0.002971 ns at shift FF), as do the cell area (8,504.2 um2),
the wire length and the power (90.137 mW). The die area goal of the limits
(22,063 um2 at most) passes with the frozen outline. The new routed-netlist
equivalence step proved the final netlist equal to the synthesized one.

The design itself was changed after this run (runs 07 and 09), so this record
stands for the repeatability of the flow, not for the released design.
