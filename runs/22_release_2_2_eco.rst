Run 22: release 2.2 as an ECO on 2.1's routed layout, stopped at setup
=======================================================================

Release 2.2 applies the rulings patch (``eco/rulings.patch``) to 2.1's
sources. We first built it the way of releases 1.1 and 1.2, as a cone ECO on
2.1's routed database, in the development build folder at 8 threads (``make
eco-eco-new-eco-eco-final THREADS=8 ECO_LAYOUT_2.2=eco`` at commit 0af9ddc's
flow, with the patch of 1793fbc). The ECO missed setup at SS by 107 ps after
five repair rounds, so 2.2 is laid out anew behind 2.1's abstract (run 23).

Trial netlist against 2.1
-------------------------

The register compare of the netlists synthesized from 2.1's and 2.2's
sources (``make eco-eco-new-eco-eco-cones``)::

    eco registers: 16 registers renamed to their new kind
    eco registers: 71 registers only in the new netlist
    eco registers: 51 registers only in the old netlist
    eco registers: 896 changed, 51 removed, 1 output ports, 948 points differ
    eco cones: 896 registers, 1 output ports, 3755 cells, 1795 nets from outside

============================================  =====  ==============================================
Registers                                     Count  Change
============================================  =====  ==============================================
``u_estimator.u_totals``                      623    the clear also takes a store cut off by
                                                     ``est_enable`` or alignment (576 total bits)
``u_estimator.u_step``                        161    settings taken at the start, cancel on a loss
                                                     of alignment (35 new)
other ``u_estimator``                         9      block sequence
``u_align``                                   51     flush, quiet overflow, search flag (1 new)
``u_ahb``                                     33     the interrupt's synchronizer and register (33 new)
``u_snapshot``                                16     waiting request (1 new)
``u_core_regs``, ``u_corrections``            3      read data, GAIN_0 strobe (1 new)
removed                                       51     GAIN_0 compare copy (16), core and bus copies of
                                                     IRQ_ENABLE (32), ``irq_core``, old interrupt
                                                     synchronizer (2)
============================================  =====  ==============================================

The old cones of the same registers hold 3,455 cells in 2.1's synthesized
netlist. The ECO's goals were derived from these counts before the layout
run, as for 1.2: cells moved 0, added at most 3,755 + 71 + 5 x 896 = 8,306,
removed at most 3,455 + 5 x 896 + 51 = 7,986, nets routed anew at most 2 x
(8,306 + 1,795) = 20,202, power at most 89.4306 + 1.11 = 90.54 mW (the net
320 cells at 2.1's mean power per cell, doubled), and hold cells at most
1,770 + 896 = 2,666. The ECO stage needed three additions, each switched on
by release 2.2's settings only: the 51 removed registers go with their scan
links bridged, a register that synthesis maps to another flop kind keeps its
cell under the new name (41 in the layout, whose names come from 2.0's
synthesis), and the ``irq`` port keeps its net with the new cone on it.

Result
------

``eco: cells added 3860, removed 3046, resized 0, moved 0``. The counts meet
the goals; timing does not:

==========================  ==========  ==========  ==========  ===========
Stage                       SS setup    FF setup    FF hold     SS shift
==========================  ==========  ==========  ==========  ===========
2.1 (run 17)                +29.1       --          +3.8        --
placed, centroid and anneal -611.9      +66.4       +3.7        +388.5
routed, round 1             -187.7      +181.7      +4.4        +387.6
routed, round 2             -107.2      +181.7      +4.4        +387.6
routed, rounds 3 to 5       -107.2      +181.7      +4.4        +387.6
==========================  ==========  ==========  ==========  ===========

Slacks in ps, each the worst over the mode's paths. The worst ends are the
lanes' read pointers and the alignment state (``u_align.rd_ptr_q[2]``
-107.2 ps, ``target_count_q``, ``level_ok_q``, ``ovr_seen_q``), a few total
bits and the step's band registers, all near -100 ps. A read pointer's path
runs from lane 0's pointer synchronizer at x = 36 um through the Gray
decode, the level compare and the overflow terms of all four lanes to flops
up to 100 um away, 16 cells deep, all of them new cone cells::

    u_align.g_lane[0].u_ptr_sync.sync_stage2_q[2]/QN  321.3
    eco22_cell_3316/Y (XOR2x2)                        376.8
    eco22_cell_3480/Y (AO221x2)                       648.7
    eco22_cell_6082/Y (AND2x6)                        856.6
    eco22_cell_6114/Y (AO32x2)                        940.3
    u_align.rd_ptr_q[2]$_SDFFE_PP0P_/D               1079.5  slack -107.2

Repair sizes and buffers only new cells, and from round 3 on it found
nothing more to change (no net routed). Two runs before this one differed
only in their settings: with setup repair aimed at the start layout's worst
slack, which the new constraint on the interrupt crossing shows as -407 ps
before the change, it stopped at -397.8 ps; with the aim at +10 ps and two
rounds, at -107.2 ps. In 2.1 the same read side met timing because its
cells were placed and sized together with everything around them. The
picture shows the ECO's cells, the totals' update in the middle and the
four lanes' read side strung along the south edge:

.. image:: images/run22_eco_cells.png

Decision
--------

The change is too large for an ECO in this outline: the read side's new
cones cross the die and cannot be brought within 107 ps by repair alone,
with every 2.1 cell locked. As the release plan allows, 2.2 is laid out
anew with 2.1's layout settings behind 2.1's outline, pins and pin order, as
2.0 was (``ECO_LAYOUT_2.2 ?= new`` in ``flow/eco.mk``). The ECO stays
reproducible with ``ECO_LAYOUT_2.2=eco``. Not checked on the ECO layout:
the layout checks after the final stage and the sign-off.
