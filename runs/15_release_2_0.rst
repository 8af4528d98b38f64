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
127 ps and 109 to 207 ps (earliest and latest), which saved 28 cells at the
tree and changes the bus port budgets, so it was dropped too. The SLVT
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
