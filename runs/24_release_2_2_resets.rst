Run 24: release 2.2 with the start level and reset patch, new layout, development sign-off
==========================================================================================

Release 2.2 now takes a second patch, ``eco/alignment_resets.patch``, on top
of the rulings patch: the readers start at a level of 2, the core and lane
reset synchronizers take the assertion on a clock edge, and only the bus
handshakes and the sample stream keep a reset that asserts at once. The
design was laid out anew in ``build/eco/eco/new/eco/eco/`` with 2.1's layout
settings, in the development build folder at 8 threads (``make -j 4
eco-eco-new-eco-eco-layout THREADS=8``, about 10 minutes), then ``make
eco-eco-new-eco-eco-release-views`` and a whole sign-off with ``--record``
(21.6 minutes).

Result
------

::

    SIGNOFF PASS tiadc_corrector_22: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable because this run wrote 2.2's 14 figures to
``runs/signoff.csv``. Every project check of the layout passed: floorplan
and scan (starting utilization 55.68%, eight chains of 1,312 to 1,313 flops,
5 lockup latches, and the 9 plain flops of the clocked reset synchronizers
counted apart), latency (16 cycles, 15 for the first half), the four-state
run, both equivalence proofs, the scan shift simulation (``SCAN PASS: 8
chains, 2821 shift cycles``), ``abstract and pin order of 2.2 equal
views/2.1``, and the new reset check on the synthesized and the routed
netlist (``RESET REACH PASS``) with its self-test on 2.1's netlist::

    reset clears self-test: == core_rst_n: 2 clear or set pins, 1290 data ends, 1289 of them behind a clear, 1271 not allowed
    reset clears self-test: == lane0_rst_n: 4 clear or set pins, 337 data ends, 337 of them behind a clear, 332 not allowed
    reset clears self-test: == hresetn: 2 clear or set pins, 187 data ends, 74 of them behind a clear, 56 not allowed

On 2.2 the core reset's clears reach 20 flops (the handshakes and the
synchronizers' second flops), each lane reset's 6 and the sampled bus
reset's 19.

=================================  ===================  ===================  ===================
Target                             2.1 (run 17)         2.2, rulings only    2.2 (run 24)
                                                        (run 23)
=================================  ===================  ===================  ===================
setup, worst (func, SS)            +29.1 ps             +34.5 ps             +27.5 ps
hold, worst (FF)                   +3.8 ps              +2.1 ps              +5.2 ps (removal,
                                                                             shift); hold +5.8
lane spread, each lane and corner  4.5 to 8.2 ps        4.1 to 7.3 ps        5.7 to 7.2 ps
core_clk insertion, skew (SS)      265.2, 63.6 ps       269.5, 68.6 ps       272.0, 66.0 ps
placed cells                       51,745               51,492               51,541 (goal 52,385)
hold buffers                       1,770                1,718                1,504 (limit 2,000)
SLVT share                         9.3%                 11.0%                9.8%
power on the workload (TT)         89.4306 mW           89.7716 mW           89.5416 mW (goal 90.54)
static IR drop, worst rail         0.81% (estimate)     0.69% (estimate)     0.82% (estimate)
coverage, lines and branches       99.4%, 99.1%         99.2%, 99.0%         99.2%, 99.0%
mutants, all and control           29 of 30, 18 of 20   27 of 30, 18 of 20   27 of 30, 18 of 20
=================================  ===================  ===================  ===================

The first whole sign-off of this layout did not finish: ``power`` and
``ir`` stopped with ``make had not finished after 60 minutes``, and the
mutants ran as long. The simulator that the sign-off uses inlines every
task that the test dispatcher calls, and with 2.2's three new tests the
dispatcher became one function of 812,522 lines of C++, which the compiler
did not finish in the time-out. The release's ten tests run apart from the
sign-off bench anyway, so they are now compiled only for their own runs
(``make release-tests-22`` sets a define), and the second sign-off, above,
compiled its bench as run 23 did. Its other checks had passed in the first
one as well.

Of the three survivors in the draw over all modules, two are killed by
2.2's own tests, which run apart from the sign-off bench: lane 2's core-side
reset stuck off (``test=lane_reset_search``, ``lane_reset_width`` and
``core_reset_search`` fail on it) and the lane reset term that sets the
search flag stuck at 0. The third, lane 2's reader restarting one cycle
early, passes every test, also a sweep of 384 lane resets at 32 phases with
the restart watch, because a cycle of the restart margin is left. That
stands in ``signoff/pending``.

The paths from the clear pins of the immediate synchronizers, which the
timer does not time, were measured once in a timing session on this layout
at SS with the clear-to-output arcs switched on: about 500 ps from the
sampled bus reset's synchronizer to the handshake request synchronizers and
about 340 ps from the others, against the core period of 813.8 ps (review
row Z3).

The same layout's final DEF is recorded in ``runs/final_defs.sha256``
(df8346c0...), so that ``make signoff`` compares it.

Not run
-------

This is a development build. The release run follows in run 25.

.. image:: images/run24_layout_2_2.png
