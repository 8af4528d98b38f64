Run 15: release 2.0, release 1.2's design on a new layout
=========================================================

Release 2.0 is release 1.2's design (the twice patched sources under
``build/eco/eco/src/``) synthesized, scanned, placed, clocked and routed
afresh in ``build/eco/eco/new/``, behind the same outline, pins and pin
order. It changes no function. The 1.0 flow builds it, and what differs is
in ``flow/settings_2.0.tcl``: SLVT buffers in every clock tree, and the
platform's delay cells free for hold repair. Run 14 had measured 1.2's
3,581 hold buffers: 1,461 at SRAM inputs, needed at FF in both modes; 1,297
at flop D pins and 177 at synchronizer stages, all on shift-mode paths from
the lane and bus trees into core_clk; 624 at scan inputs, 453 of them at ends
that meet hold without them.

Candidates, measured before the layout
--------------------------------------

Each candidate was replayed at the clock tree stage on 1.0's placement, the
stage's script run with a settings file of its own at 4 threads. The hold
buffers are those that the stage's repair inserted; insertion and skew are
``scripts/clock_tree.tcl`` on the stage's DEF with wires estimated from the
placement, which reads about 35 ps more insertion and 4 ps more skew than
the routed 1.0 tree (313.9 and 72.8 ps).

===================================================  ============  ==============  ============  =========
Candidate                                            Hold cells    core_clk (SS)   Setup SS      Kept
                                                     at the tree   insertion,      after repair
                                                                   skew (ps)       (ps)
===================================================  ============  ==============  ============  =========
1.0's flow (its own build, 8 threads)                3,476         351.2, 76.4     +32.5         --
delay cells HB1 to HB4 (RVT) free for hold repair    1,434         351.2, 76.4     +32.5         yes
the same, SRAM clocks one level up (at their gate)   1,568         --              +25.5         no
delay cells and SLVT clock buffers                   1,487         302.9, 71.0     +29.9         yes
delay cells and six buffers ahead of the hclk tree   1,406         --              +31.1         no
SLVT buffers with ``-balance_levels``                1,487         302.9, 71.0     +29.9         no effect
===================================================  ============  ==============  ============  =========

The delay cells cut the tree stage's hold cells by 59%. Hung one level
higher, at the output of their clock gate, the SRAMs gained input hold but
lost it at their read data's ends and cost 7 ps of setup, so that was
dropped. Six buffers ahead of the hclk tree raised its insertion from 61 to
109 ps at the earliest register and from 128 to 207 ps at the latest, which
saved 28 cells at the tree and moves the bus port budgets, so it was dropped
too. The SLVT
buffers did not lower the hold count, but they shorten the core_clk tree by
48 ps and its skew by 5 ps, which the 70 ps skew target of 2.0 needs; the
lane and bus trees shrink with it. A split of leaf nets of more than 32
registers (the snapshot macros' read registers sit 64 to a leaf) was started
and stopped: 186 leaves of 49 to 64 registers qualified, lane trees among
them, so the snapshot leaves are not unusual.

The reset synchronizers' bypass muxes
--------------------------------------

The plan was to keep each reset synchronizer's test bypass mux apart in
synthesis, so that no raw lane reset reaches a register's data logic and
1.2's func-mode ``other`` entry goes. Each attempt synthesized 1.2's RTL, and
each lane's own synchronizer (``u_laneN.u_reset_sync``) was read in the
netlist:

========================================  =========================================  ==================
Attempt                                   Lane synchronizer's mux                    Estimated miss
========================================  =========================================  ==================
1.0's script                              OA222 with the term (!rst_in | !s)         33 ps
output nets kept whole                    OA222 with the term, ahead of the kept     33 ps
                                          net
the same, no late-signal restructuring    OA222 with the term                        64 ps
the same, no 222 cells                    AO21 with the term rst_in & s (lane 0)     48 ps
the same, synchronizer instances kept     OA222 with the term; the four              33 ps
                                          ``u_lane_rst_syncN`` muxes clean
instances kept and no 222 cells           AO21 with the term rst_in & s, all lanes   59 ps
========================================  =========================================  ==================

No attempt keeps the term out (the synthesis settings tried are named in
``tools/README.rst``). With the output nets kept, the term reached
every register behind the synchronizer, 270 a lane, where the 1.2 ECO had
copied it into the 36 watch flops alone. The first 2.0 layout was built with
the kept nets and failed sign-off's crossings on it. 2.0 synthesizes as 1.0
does, and the func-mode entry for the lane resets covers every lane register
(1,096 crossings), with the logic argument of 1.2's entry. It stands in
``signoff/pending`` as a missed target (``release-2.0:lane-reset-waiver``).

Layouts
-------

``make eco-eco-new-final THREADS=8``, then ``make eco-eco-new-targets``:

=========================  ==================  ==================
Figure                     First layout        Second layout
=========================  ==================  ==================
synthesis                  output nets kept    1.0's script
hold cells                 1,804               1,770
core_clk insertion, skew   268.9, 68.5 ps      265.2, 63.6 ps
lane spread, SS and FF     5.3 to 8.6 ps       4.5 to 8.2 ps
SLVT share                 12.2%               9.3%
sign-off crossings         12 of 14 items      13 of 14 before the
                                               entry, then passes
=========================  ==================  ==================

The first layout also failed crossings on the scan chains: the parts of
lanes 0 and 1 ended on the beat synchronizer's first stage, which then also
fed the lockup latch. Stitching now ends no tree's part of a chain on such
a stage, which leaves 1.0's chains as they were.

Review
------

A review of the measurement, the settings, the constraints and the first
layout found both crossings faults, and five risks and notes (design review,
rows V1 to V7). Its other runs passed: no exception lies inside one clock in
either mode, nothing stands between a ``fwd_clk`` port and its capture flops
but the lane tree's root and leaf buffers (SLVT now, LVT before), and the
rebuild of 1.0, 1.1 and 1.2 with the new scripts gave their final DEFs byte
for byte.

Release run
-----------

From a clean clone of 1856998 placed beside the locked limits, so that
``lock`` runs in the same run, with an empty build folder:
``make -j 4 signoff SIGNOFF_ARGS=--release THREADS=8`` built 1.0, then the
ECOs of 1.1 and 1.2, and 2.0's layout beside 1.0's, and signed the four off
one after another in 156.3 minutes::

    SIGNOFF PASS tiadc_corrector: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_eco12: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_20: 31 passed; not applicable: antenna, levels, faults

Lines of release 2.0's sign-off::

    PASS  crossings    15 of 15 items passed, 397 s
    PASS  power        8 of 8 items passed, 1754 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_samples_per_cycle=4 synth_cells=46274 die_area_um2=22063 core_area_um2=21164 cell_area_um2=8215.8 wire_length_um=3.2097e+05 power_mw=89.431 period_ns=0.8138 setup_slack_ns=0.029107 hold_slack_ns=0.003786 timed_endpo ...

The 1.0, 1.1 and 1.2 final DEFs are byte for byte run 13's (sha256 of the
development builds before this release's changes), and 2.0's equals the
development build whose whole sign-off recorded its figures. The 2.0 layout's
equivalence proofs, synthesized netlist against 1.2's patched RTL and routed
netlist against the synthesized one, both ended EQUIVALENT (exit 0). Its
abstract LEF and pin order equal 1.2's (``abstract-equal``), and the
project's target checks passed on all four layouts.

Before and after
----------------

Release 1.2's figures are run 13's sign-off and run 14's breakdowns of the
same layout; release 2.0's are this run's sign-off, ``make
eco-eco-new-targets``, ``make eco-eco-new-hold-breakdown`` and ``make
eco-eco-new-power-breakdown``. Slack in ps.

=====================================  ==================  ==================
Figure                                 Release 1.2         Release 2.0
=====================================  ==================  ==================
hold cells                             3,581               1,770
  needed in both modes                 1,554               648
  needed in shift only                 1,468               531
  at ends that meet hold without them  558                 591
  at SRAM inputs                       1,461               635
  at flop D pins (shift crossings)     1,297               462
  at scan inputs                       624                 596
  at synchronizer stages               179                 77
  at output ports                      20                  0
  delay cells among them               0                   1,689
power on the workload (TT)             90.45 mW            89.43 mW
  clock network                        5.634 mW            5.560 mW
  registers                            18.079 mW           17.976 mW
  combinational logic                  13.005 mW           12.461 mW
  hold cells                           0.433 mW            0.133 mW
  SRAM macros (50 mW fixed)            53.301 mW           53.300 mW
  switching, internal, leakage         14.04, 25.05,       13.47, 24.60,
                                       1.357 mW            1.357 mW
placed cells                           54,335              51,745
cell area                              8,474.2 um2         8,215.8 um2
SLVT share                             10.5%               9.3%
wire length                            363,400 um          320,970 um
core_clk insertion, skew (SS)          319.1, 76.5 ps      265.2, 63.6 ps
core_clk mean arrival (SS, FF)         233.4, 143.9 ps     195.0, 129.1 ps
lane trees, latest arrival (SS)        83.6 to 98.7 ps     68.5 to 69.0 ps
hclk mean arrival (SS)                 106.5 ps            92.2 ps
setup func SS, TT, FF                  +33.0, +187.7,      +29.1, +176.6,
                                       +187.6              +181.6
setup shift SS, TT, FF                 +345.1, +432.8,     +387.8, +468.3,
                                       +482.2              +514.8
hold func SS, TT, FF                   +17.9, +15.5, +7.5  +13.3, +15.0, +3.8
hold shift SS, TT, FF                  +17.9, +15.5, +7.5  +13.3, +15.1, +3.8
lane spread SS / FF, lane 0            3.1 / 4.4 ps        6.2 / 4.5 ps
lane 1                                 5.7 / 6.9 ps        8.1 / 6.5 ps
lane 2                                 7.3 / 7.3 ps        8.2 / 8.2 ps
lane 3                                 6.0 / 6.1 ps        7.2 / 4.9 ps
IR drop, worst rail                    0.63%               0.81%
final utilization (rows)               61.04%              59.20%
starting utilization                   55.70% (1.0's)      55.93%
=====================================  ==================  ==================

The hold cells fell by half at every kind of end but the scan inputs, where
most of them sit on ends that meet hold at zero slack but lie inside the
flow's repair margins (5 ps after the tree, 10 ps on the global routes). The
power fell by 1.0 mW, spread over the groups: fewer and smaller hold cells,
2,590 fewer cells in all and 12% less wire. Hold at FF is 3.7 ps thinner
than 1.2's, on an SRAM input. The IR drop grew with the new placement and
stays far under the 3% limit.

.. image:: images/run15_layout_2_0.png

What was not done
-----------------

* The func-mode lane reset entry could not be removed (above); it stands in
  ``signoff/pending``.
* The hold margins were kept as run 07 set them, not derived again for the
  delay cells (design review, V6).
* The 487 scan-input hold cells at ends that meet hold at zero slack were not
  recovered; that would need a smaller margin on the global routes.
