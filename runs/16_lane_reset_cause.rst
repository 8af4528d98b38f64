Run 16: where the raw lane resets reach data logic, and a clean trial netlist
=============================================================================

Release 2.0 signs off with a func-mode ``other`` crossing entry from the four
lane reset ports into every lane register behind the lane's reset
synchronizer. This run finds the cells behind it in 2.0's netlists and tries
the fix on a netlist alone, before any layout work.

Cells through which a raw reset reaches data logic
---------------------------------------------------

``make eco-eco-new-reset-reach`` (2.0's synthesized netlist) and ``make
eco-eco-new-reset-reach-final`` (its routed netlist) walk forward from each
raw reset port with test_mode and scan_en held at 0, as the func-mode
constraints hold them. A cell passes the reset on when some value of its
other free pins makes its output follow it, each pin taken as a variable of
its own. The walk ends at flops and macros: a clear or set pin is the
reset's proper end, any other pin is data logic. Both netlists give the same
four cells, one per lane, all in the lane's own synchronizer
(``u_laneN.u_reset_sync``), and nothing else:

======  ==================  ===============================  =====================  =========
Lane    Cell (routed)       Pins (routed netlist)            Raw reset reaches      Data ends
                                                             through
======  ==================  ===============================  =====================  =========
0       ``_067680_``        A1 = !test_mode, A2 = C1 =       C1                     270
        OA222x2             !lane0_rst_n, B1 = test_mode,
                            B2 = C2 = stage2 QN
1       ``_051231_``        the same for lane 1              C1                     270
        OA222x2
2       ``_051243_``        the same for lane 2              C1                     270
        OA222x2
3       ``_051763_``        the same for lane 3              C1                     270
        OA222x2
======  ==================  ===============================  =====================  =========

Each OA222 gives the active-high lane reset as ``(A1 | A2) & (B1 | B2) & (C1
| C2)``, that is ``(!test_mode | !rst) & (test_mode | !s) & (!rst | !s)``
with ``s`` the second stage. Synthesis added the third term, the consensus
of the first two, so the mux is hazard-free in test mode. With test_mode at
0, A1 is held at 1 and B1 at 0, which blocks A2, but C1 still reaches the
output whenever C2 is 0. The 270 ends behind each cell are the lane's write
side: 248 storage bits, the write pointer and its Gray copy (4 and 4), the
count (4), the marker flag, the core clock watch (``quiet_q``, ``stall_q``,
``watching_q``, ``beat_last_q``) and both stages of the beat synchronizer.

The other synchronizers are clean in 2.0. The top-level lane and core
synchronizers (``u_lane_rst_syncN``, ``u_core_rst_sync``) came out as AO32
cells whose raw-reset term is gated by test_mode alone, and the bus reset
synchronizer's mux is merged with the core reset in an AO221 whose
``hresetn_q`` term is gated the same way (``hresetn_q`` is a register, not a
port). The core reset reaches one data pin, the first stage of the bus
side's synchronizer (``u_ahb.u_core_rst_seen``), which its own entry lists.
The bus reset ``hresetn`` is synchronous to hclk and was not walked.

Sign-off's view
---------------

Release 2.1's configuration has no func-mode ``other`` entry. Run on 2.0's
routed layout with ``-D layout=build/eco/eco/new/final/tiadc_corrector.def``
(``--only crossings``, its own ``--out``), it fails on the reset entry::

    FAIL  crossings    13 of 14 items passed, 124 s
            fail reset/core_rst_n: lane0_rst_n to u_lane0.beat_last_q: stage 1 of 2
            (u_lane0.beat_last_q) must feed one flip-flop of its own clock and nothing
            else, ... and 1069 more

Sign-off names 1,072 lane registers there, where the walk counts 1,080 data
pins; the difference was not traced.

The trial netlist
-----------------

The fix builds the bypass mux of ``tiadc_reset_sync`` from one
instantiated OA22x2 cell, ``u_bypass_mux``, which synthesis keeps as it
keeps the clock gate's ICG cell (``eco/lane_reset_mux.patch``, on top of
the two earlier patches). Its first term is ``!test_mode | !rst_n_in`` and
its second ``test_mode | !stage2_q``; with test_mode at 0 the first term is
held at 1, so the raw reset reaches the output only through that held term.
There is no third term for synthesis to add, and no logic can be merged into
a kept cell.

The patched sources were synthesized as 2.1 (``make eco-eco-new-eco-synth``):
44,809 cells, every one of the ten synchronizers with its
``u_bypass_mux``. The walk finds no data end behind any lane reset
(``make eco-eco-new-eco-reset-reach``)::

    == lane0_rst_n: 4 clear or set pins, 0 data ends
    ...
    RESET REACH PASS

Sign-off's crossings were then run on that netlist alone, through an
unplaced DEF of it (``scripts/netlist_def.tcl``) and 2.1's configuration
with ``-D layout=`` pointing at it::

    PASS  crossings    16 of 16 items passed, 91 s
            note: listed with a reason, and not verified: other/core_rst_n

The only ``other`` entry left is 1.0's shift-mode one (reset ports in test
mode). The trial netlist has no scan chains, so shift mode was searched too
and gave two items more than the routed layout.

Synthesis of the patched sources reads a miss of 112 ps in its own layout
estimate, against 33 ps for 2.0's sources; the latest path runs from
``hresetn_q`` into ``u_core_regs``, outside the synchronizers. This netlist
is the reference of release 2.1's equivalence checks and is not laid out:
2.1 is an ECO on 2.0's routed layout (run 17), which swaps in only the four
lane cells, since only those pass a raw reset on in 2.0. The six other
synchronizers keep 2.0's gates there, so a new layout of 2.1's sources would
differ from the ECO's in those six places.

Equivalence of the sources
--------------------------

The patch changes no function. The reference of 2.0's sources (1.2's RTL,
as synthesis reads it) was proved against the trial netlist: EQUIVALENT in
50 s (registers free, mode replace, as the synthesis check). The synthesis
check of 2.1 proves the same netlist against the patched sources, so the
two sets of sources are equal. ``make eco-eco-new-eco-equivalence-sources``
runs the first proof.

What was not checked
--------------------

The walk and sign-off agree on the four cells; the walk is a listing and
takes no part in sign-off. The consensus term also kept the mux free of a
static hazard: with both the port and the second stage released, a change
of test_mode can now pulse the lane reset for a gate delay. The lane uses
that reset synchronously, and the tester switches test_mode with the clocks
stopped, so no edge samples the pulse. This was argued, not simulated.
