Run 17: release 2.1, the lane reset bypass muxes swapped by an ECO on 2.0
==========================================================================

Release 2.1 is release 2.0's routed layout with the four lane reset
synchronizers' OA222 bypass muxes replaced by the kept OA22 cells of the
third patch (run 16). The ECO build is ``build/eco/eco/new/eco/``, and this
run built it in the development build folder at 8 threads, checked it with
``make eco-eco-new-eco-layout`` and signed it off whole with ``--record``.

The swap
--------

The swap plan (``make eco-eco-new-eco-cones``, ``flow/eco_swaps.py``) read
2.1's synthesized netlist and 2.0's routed one::

    eco swaps: 4 cells, 16 nets on their pins

============================================  ===============  =============================================
Kept cell                                     Replaces (2.0)   Pins on 2.0's nets
============================================  ===============  =============================================
``u_lane0.u_reset_sync.u_bypass_mux``         ``_067680_``     A1 net606, A2 _011357_, B1 test_mode,
                                                               B2 _010392_, Y _029988_
``u_lane1.u_reset_sync.u_bypass_mux``         ``_051231_``     A1 net606, A2 _011353_, B1 net6153,
                                                               B2 _010394_, Y _011521_
``u_lane2.u_reset_sync.u_bypass_mux``         ``_051243_``     A1 net607, A2 _011157_, B1 net6153,
                                                               B2 _010396_, Y _011533_
``u_lane3.u_reset_sync.u_bypass_mux``         ``_051763_``     A1 net607, A2 _011355_, B1 net6153,
                                                               B2 _010398_, Y _012053_
============================================  ===============  =============================================

The OA222's C pins read the same nets as A2 and B2, so no net lost its only
load and nothing else was swept. The goals were set from this plan and
committed before the ECO ran: cells moved 0, cells added at most 24 (four
kept cells and five repair buffers on each output), cells removed at most 4,
nets routed anew at most 112.

Three ECO runs
--------------

The first ECO kept the stage's 10 ps hold margin. Its hold repair found 28
ends elsewhere in 2.0 between the flow's extracted 3.7 ps and 10 ps, all
accepted by 2.0's sign-off, and padded them::

    [INFO RSZ-0046] Found 28 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 29 hold buffers.
    eco: cells added 33, removed 4, resized 0, moved 0, fillers aside

That missed the goal of 24 cells and touched paths that the change does not
reach. A swap release now keeps the earlier layout's worst hold slack as its
margin (``hold_margin start`` in ``flow/eco_releases.tcl``). The second run
added 4 cells, removed 4 and routed 18 nets, and its whole sign-off failed
only the power goal, written as 2.0's rounded 89.43 mW against 2.1's
89.4305 mW; the goal is now 2.0's recorded 89.4307 mW. The review of that
layout then found that three of the four kept cells were not where the old
cells stood (review row W1): the stage had taken a flipped cell's origin,
its top edge, for the lower-left corner, and legalization had moved them up
to a row. The third run places each kept cell at the old cell's lower-left
corner, checks that it fits the old footprint, keeps it fixed through
placement and fails if it has moved at the end::

    eco: 0 new registers, 0 cone cells, 4 swapped cells, 0 cells removed
    eco: hold margin 3.7 ps
    eco: 18 nets to route
    eco: cells added 4, removed 4, resized 0, moved 0, fillers aside

With the origin put back in a copy of the stage, the new check stops it at
the first cell::

    Error: eco_origin.tcl, 226 u_lane0.u_reset_sync.u_bypass_mux does not fit the place of _067680_

``u_lane1.u_reset_sync.u_bypass_mux`` now stands at (97632 7290) FS, where
``_051231_`` stood, and so on for each lane; detailed placement moved
nothing (0.00 um2 movable). The ECO stage took 3.5 minutes.

Checks of the layout
--------------------

``make eco-eco-new-eco-layout`` (7.6 minutes) passed every check: GDS,
hand-off views and their checks, the lane spread, core_clk tree, SLVT share
and utilization targets, the hold cell limit of 1,770, the floorplan and
scan targets, latency, the four-state run, the equivalence proofs of the
synthesized netlist against the patched sources and of the routed netlist
against the synthesized one, the sources' equivalence with 2.0's, the
capture clocks with and without their wires, the ECO's hold cells and the
self-tests of the hold and lane spread checks, the reset listing on the
routed netlist, the abstract against 2.0's, and scan shift through all
eight chains::

    CAPTURE CLOCKS PASS: 104 capture flops, 21 clock cells and 25 clock nets compared, 0 changed
    CAPTURE CLOCK WIRES PASS: 104 capture flops, 21 clock cells and 25 clock nets compared, 0 changed
    eco hold buffers: 0 added, 0 on func-mode hold paths, 0 on shift-mode paths alone
    RESET REACH PASS
    abstract and pin order of 2.1 equal views/2.0
    SCAN PASS: 8 chains, 2817 shift cycles

The lane spread check and the ECO's hold check were each seen to fail on a
broken copy of this layout that the earlier versions did not fail: the
earlier hold check passed a copy with a buffer after a delay cell of 2.0
(``eco hold buffers: 1 added``, exit 0), and the new one fails it by name;
the earlier lane spread script stopped with an error on an empty pin on
both broken copies, and the new one times through the delay cell and fails
the inverter pair by name::

    holds self-test: FAIL  eco hold cell hold_fault (BUFx2_ASAP7_75t_R) beside hold4453 (HB2xp67_ASAP7_75t_R)
    lane spread self-test delay: INFO  lane 0: capture paths pass 13 buffers and 1 delay cell (fault_delay HB1xp67_ASAP7_75t_R)
    lane spread self-test logic: FAIL  lane 1: capture path passes fault_inv_a (INVx1_ASAP7_75t_R), neither a buffer nor a delay cell

Sign-off
--------

``make eco-eco-new-eco-signoff-layout SIGNOFF_ARGS=--record THREADS=8``
ran the layout's checks again and the whole sign-off in 38.3 minutes, with
CI running beside it, and wrote 2.1's rows to ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 295 s
    PASS  slack        45 of 45 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 390 s
    PASS  crossings    14 of 14 items passed, 610 s
            note: listed with a reason, and not verified: other/core_rst_n
    PASS  power        8 of 8 items passed, 1898 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS tiadc_corrector_21: 30 passed; not applicable: antenna, levels, faults, record

The goals read cells moved 0 (at most 0), cells added 4 (at most 24), cells
removed 4 (at most 4), nets routed anew 16 (at most 112) and power 89.4306
against 2.0's 89.4307 mW. The only ``other`` entry left is 1.0's shift-mode
one, and sign-off searched no crossing in shift, where only the chains
shift. The crossing entries hold 4,461 crossings; 2.0's func-mode lane reset
entry held 1,096 of its own.

Before and after
----------------

Release 2.0's figures are run 15's sign-off and targets; release 2.1's are
this run's. Slack in ps.

=====================================  ==================  ==================
Figure                                 Release 2.0         Release 2.1
=====================================  ==================  ==================
func-mode ``other`` crossing entries   1 (lane resets,     none
                                       1,096 crossings)
crossing items                         15 of 15            14 of 14
cells added, removed, moved            --                  4, 4, 0
nets routed anew                       --                  16 (18 in the
                                                           stage's count)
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
lane reset paths through the mux,      +670.0, +864.5,     +703.3, +883.0,
worst setup SS (lane 3, lane 1)        270 ends a lane     270 ends a lane
the same, worst hold FF (lane 0,       +59.3, +89.5        +55.5, +86.2
lane 3)
power on the workload (TT)             89.4307 mW          89.4306 mW
IR drop, worst rail                    0.81%               0.81%
wire length                            320,973 um          320,970 um
coverage, lines and branches           99.4%, 98.9%        99.4%, 99.1%
=====================================  ==================  ==================

The lane reset paths are timed through each lane's mux cell, the OA222 in
2.0 and the kept OA22 in 2.1, on the routed layout and its extraction
(``scripts/lane_reset_timing.tcl``, run with the cells named in
``MUX_CELLS``; it stops on a cell that is not there). The smaller cell gains
up to 33 ps of setup and gives up to 4 ps of hold, with 55 ps left; no slew,
load or fanout limit is broken on its net. The branch coverage
rose because the bypass is a cell now and no longer a branch of the RTL.
Every other figure is 2.0's to the last digit shown.

.. image:: images/run17_layout_2_1.png

The four kept cells, with the macros for bearings (``make
eco-eco-new-eco-cells-picture``):

.. image:: images/run17_eco_cells.png

What was not done
-----------------

* The release run of 2.1 with 1.0 to 2.0 from a clean clone is not part of
  this run.
* The six synchronizers outside the lanes keep 2.0's gates (review row W2).
* The hazard of the kept mux on a change of test_mode was argued, not
  simulated (run 16).
