Run 23: release 2.2 laid out anew behind 2.1's abstract, development sign-off
=============================================================================

After the ECO of run 22 stopped short of setup, release 2.2 (2.1's sources
with ``eco/rulings.patch``) was laid out anew with 2.1's layout settings
(``flow/settings_2.0.tcl``) in ``build/eco/eco/new/eco/eco/``, at commit
7ae5f70's flow, in the development build folder at 8 threads: ``make -j 4
eco-eco-new-eco-eco-layout THREADS=8``, then ``make
eco-eco-new-eco-eco-release-views`` and a whole sign-off with ``--record``
(``signoff run signoff/tiadc_corrector_22.toml -j 8 --record``, 42 minutes).
The layout and its checks took about 9 minutes.

Result
------

::

    SIGNOFF PASS tiadc_corrector_22: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable because this run wrote 2.2's 14 figures to
``runs/signoff.csv``. Every project check of the layout passed: floorplan
and scan (starting utilization 55.86%, eight chains of 1,312 to 1,313
flops, 5 lockup latches), latency (16 cycles, 15 for the first half), the
four-state run, equivalence of the synthesized netlist to the sources and
of the routed netlist to the synthesized one, the scan shift simulation
(``SCAN PASS: 8 chains, 2821 shift cycles``), and ``abstract and pin order
of 2.2 equal views/2.1``.

=================================  ===================  ===================
Target                             2.1 (run 17)         2.2 (run 23)
=================================  ===================  ===================
setup, worst (func, SS)            +29.1 ps             +34.5 ps
hold, worst (FF)                   +3.8 ps              +2.1 ps
lane spread, each lane and corner  4.5 to 8.2 ps        4.1 to 7.3 ps
core_clk insertion, skew (SS)      265.2, 63.6 ps       269.5, 68.6 ps
placed cells                       51,745               51,492 (goal 52,385)
hold buffers                       1,770                1,718 (limit 2,000)
SLVT share                         9.3%                 11.0%
power on the workload (TT)         89.4306 mW           89.7716 mW (goal 90.54)
static IR drop, worst rail         0.81% (estimate)     0.69% (estimate)
coverage, lines and branches       99.4%, 99.1%         99.2%, 99.0%
mutants, all and control           29 of 30, 18 of 20   27 of 30, 18 of 20
=================================  ===================  ===================

The mutants' bars are 85% and 70%. Two of the three survivors in the draw
over all modules are new: a stuck-at on the lane reset term that sets the
lane-reset search flag, and one on a lane reset synchronizer's kept bypass
mux output. The bench test that reaches the first (``test=lane_reset_search``,
its core reset sweep) is one of the seven tests of 2.2 that run apart from
the sign-off bench, because 2.1's twelve runs fill the bench's limit, so
the mutant check does not run it. That stands in ``signoff/pending``.

The same CI as ``.ci/run`` ran on a clean clone of 7ae5f70 beside this
sign-off: ``ci: 25 passed, 0 failed`` in 518 s, the slowest steps release
1.0's sources with mutants and coverage (513 s), 2.2's ``lock``, ``design``
and ``bench`` (457 s) and 2.0's and 2.1's (329 and 325 s).

Not run
-------

This is a development build. The release run from a clean clone under the
release bars, ``make signoff`` and ``make signoff-all`` with 2.2, and the
record of 2.2's final DEF in ``runs/final_defs.sha256`` have not run, so
2.1 stays the handed-off release. The functional review of 2.2 follows its
release run and has not been done.

.. image:: images/run23_layout_2_2.png
