Run 07: hold repair at its cause
================================

Run 06's routed design held 5,290 hold buffers, about a tenth of its cells.
We took them apart by mode, corner and clock tree, looked for the repairs
that sign-off's own analysis does not need, and fixed the flow where they
came from. ``make final THREADS=8`` then rebuilt the layout, and
``signoff run signoff/tiadc_corrector.toml -j 8 --only slack,electrical``
timed it. The routed design now holds 3,535 hold buffers and meets setup and
hold in every mode and corner.

Where the hold buffers go
-------------------------

``make hold-breakdown`` runs ``scripts/hold_breakdown.tcl`` once for each
mode and corner, with only that corner's libraries loaded and the routed
design's extraction read, as sign-off times it. The hold buffers are found by
the repair's names (``hold<N>``), each checked to be a buffer, and removed.
The ends that then miss hold are listed with the clock trees of their worst
path, and every buffer is charged to the pins past its chain.
``scripts/hold_breakdown.py`` turns the four sessions into the tables below.
The numbers here were taken with sign-off's own extraction of each run
(``HOLD_SPEF_slow``, ``HOLD_SPEF_fast``).

Ends that miss hold with the hold buffers taken out:

======  ======  =======  ========  =========  =======  ========  =========
Mode    Corner  Run 06                        Run 07
--------------  ----------------------------  ----------------------------
Mode    Corner  Ends     WNS (ps)  TNS (ps)   Ends     WNS (ps)  TNS (ps)
======  ======  =======  ========  =========  =======  ========  =========
func    SS      0        --        0          0        --        0
func    FF      666      -38.6     -8,138     669      -35.0     -9,047
shift   SS      237      -112.6    -11,946    235      -104.2    -10,287
shift   FF      912      -91.0     -21,575    918      -83.9     -21,657
======  ======  =======  ========  =========  =======  ========  =========

The same ends by the trees of the launching and the capturing register
(run 06; run 07 differs by a few ends):

=========================  =======  =======  ========  ========
Launch to capture          func SS  func FF  shift SS  shift FF
=========================  =======  =======  ========  ========
core_clk to core_clk       --       666      --        666
fwd_clk0 to core_clk       --       --       33        35
fwd_clk1 to core_clk       --       --       35        35
fwd_clk2 to core_clk       --       --       37        41
fwd_clk3 to core_clk       --       --       35        37
hclk to core_clk           --       --       89        89
inputs to core_clk         --       --       8         8
hclk to outputs            --       --       --        1
=========================  =======  =======  ========  ========

Within core_clk, hold is missed only at FF: 622 of the 666 ends are SRAM
inputs, which need 50 ps, and 44 are scan inputs. Between trees it is missed only in the shift mode,
where one scan clock drives all six trees and the lane and bus trees launch
well before the core_clk tree captures. The capture cycle is clocked the same
way, so these checks are real (specification, Scan).

The buffers by the ends they serve:

===================================  ======  ======
Hold buffers                         Run 06  Run 07
===================================  ======  ======
needed in both modes                 1,926   1,264
needed in shift only                 2,397   1,805
needed in func only                  0       0
at ends that meet hold without them  967     466
needed at FF only                    1,947   1,347
needed at SS and FF                  2,376   1,722
needed at SS only                    0       0
===================================  ======  ======

=========================  ======  ======
Worst served path          Run 06  Run 07
=========================  ======  ======
core_clk to core_clk       2,827   1,719
fwd_clk0 to core_clk       328     226
fwd_clk1 to core_clk       368     215
fwd_clk2 to core_clk       712     661
fwd_clk3 to core_clk       295     219
hclk to core_clk           679     470
hclk to outputs            56      4
inputs to core_clk         24      20
inputs to fwd_clk0         1       1
=========================  ======  ======

The buffered ends also kept far more than the margin. Their median hold
slack at sign-off, worst mode and corner, was 49.7 ps at the SRAM inputs and
58.9 ps at the D pins in run 06, and is 27.8 and 28.2 ps in run 07.

What repaired more than sign-off needs
--------------------------------------

Each candidate was measured by replaying a repair on run 06's databases with
the hold buffers of that stage taken out, in the flow's own session of four
scenes, or by timing one mode and corner alone.

=====================================  ==========================================================  ===========
Candidate                              Figure                                                      Buffers it
                                                                                                   costs
=====================================  ==========================================================  ===========
repeated repair on the global routes   every end met hold there (worst +2.2 ps, eight ends         about 1,030
                                       under the 5 ps margin), yet the repair added 1,044 buffers
                                       on ends with a median of 25 ps in hand
padding after the tree                 the same padding at the tree: 3,576 buffers against 3,784   208
15 ps more at the SRAM clock pins      3,328 buffers without it, against 3,784 with it             456
several scenes in one session          same ends and slacks as four separate sessions, but for     0
                                       the eight lane reset synchronizer ends (0.9 to 3.1 ps)
repair at the slow corner too          shift mode at FF alone 3,304, at SS and FF 3,313            9
the 5 ps hold margin                   3,328 with it, 3,316 with a margin just under zero          12
placement estimate against extraction  unbuffered TNS at func FF -10,094 ps against -8,138 ps,     not
                                       about 3 to 7 ps an end, on the same netlist                 measured
=====================================  ==========================================================  ===========

The main cause is the layout tool's hold repair, which also pads ends that
already meet ``-hold_margin``. Run 06's route log shows it on the global
routes, where every end met hold before the repair (slack columns: WNS, TNS)::

    [INFO RSZ-0046] Found 7 endpoints with hold violations.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
        0 |       0 |       0 |            0 |    +0.0% |   2.275 |   0.000 | u_lane0.fall_q\[1\]$_DFF_N_/SI
    final |     209 |    1043 |            0 |    +0.6% |   8.875 |   0.000 | u_corr.g_farrow\[1\].u_branches.row_q\[1\]\[2\]\[0\]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 1043 hold buffers.

Replayed on run 06's global-route database, a margin of 5 ps gave 1,089
buffers for nine ends, a margin of 0 gave 1,079 with no end under it, and
5 ps held as extra clock uncertainty with a margin just under zero still gave
581. Only the tool's own option that keeps the repair to the ends under the
margin gave 13. Without the 1,044 buffers of run 06, sign-off's extraction
left one end at -0.68 ps, so the repair on the global routes is needed, but
for a handful of ends.

The extra 15 ps at the SRAM clock pins rested on the SRAM inputs moving most
under sign-off's extraction. On run 06's routed design they moved no more
than the flops' ends: against the placement estimate, 1% of SRAM inputs lost
over 6.1 ps and 1% of all ends within 50 ps of zero over 7.5 ps.

The fix
-------

* ``tools/tools.mk`` passes the tool's option to keep hold repair to the ends
  under the margin, and ``flow/cts.tcl`` and ``flow/route.tcl`` give it to
  ``repair_timing -hold`` (``hold_repair_options`` in ``flow/config.tcl``).
  The tool layer says which option it is (Tools, Layout).
* The SRAM clock pins get no extra hold uncertainty. One margin of 5 ps serves
  every end at the tree.

The first build with these two changes (3,409 hold buffers) showed what the
padding had hidden. Sign-off's timing failed::

    FAIL  electrical   12 of 13 items passed, 522 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between:
            hrdata[17], hrdata[20], hrdata[21]
    FAIL  slack        43 of 45 items passed, 524 s
            fail hold/func/FF: -0.000554 ns (at least 0),
            u_estimator.u_totals.stat_q[55]$_DFFE_PP_/QN to
            u_estimator.u_totals.g_ram[1].rdata_q[26]$_DFF_P_/SI
            fail hold/shift/FF: -0.001318 ns (at least 0),
            scan_in[5] to u_estimator.u_step.offset_next_q[37]$_DFFE_PP_/SI

Three bus outputs had kept their port buffer only because padding had put
hold buffers there. The shift miss is a port path: its budget counts from the
register nearest the mean clock arrival, which the flow picked when it read
the constraints, before any wires were estimated. Timed with the constraints
read after the extraction, as sign-off reads them, the flow's timer gives
-1.31 ps on that path, exactly sign-off's figure, against +4.85 ps before.
The func miss is the global routes' estimate: on ends within 15 ps of the
margin, extraction gave up to 6.3 ps less hold slack (1% over 4.5 ps). Three
more changes followed:

* ``read_mode_constraints`` (``flow/util.tcl``) reads both modes' constraints
  again once a stage's wires are estimated or extracted, after the tree, on
  the global routes, after detailed routing and in the final report.
* Hold repair on the global routes keeps 10 ps instead of 5.
* Outputs driven by anything but a buffer or an inverter get a buffer before
  the tree, kept by ``dont_touch`` (nine ``hrdata`` bits in this run).

No constraint changed and no exception was added.

Results
-------

``make final THREADS=8`` (8 to 10 minutes from the floorplan, since the flow's
shared files changed), then the timing checks of sign-off::

    PASS  electrical   13 of 13 items passed, 406 s
    PASS  slack        45 of 45 items passed, 408 s
    figures: period_ns=0.8138 setup_slack_ns=0.037363 hold_slack_ns=0.002668

Slack by mode and corner (ns), TNS 0 in every one:

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup, run 06   Setup, run 07   Hold, run 06    Hold, run 07
======  ======  ==============  ==============  ==============  ==============
func    SS      0.0407          0.0374          0.0171          0.0095
func    TT      0.1810          0.1805          0.0131          0.0087
func    FF      0.1839          0.1836          0.0080          0.0041
shift   SS      0.3726          0.3643          0.0171          0.0095
shift   TT      0.4558          0.4505          0.0131          0.0087
shift   FF      0.5051          0.4998          0.0030          0.0027
======  ======  ==============  ==============  ==============  ==============

The worst setup path at func SS is now in the trim multipliers
(``u_corr.gain_q[34]`` to ``u_corr.g_trim[2].u_trim.part_q[0][26]``), with no
hold buffer on it. It lost 3.3 ps against run 06's worst path, with the tree
and the repair's sizing changed around the new output buffers and the smaller
hold repair.

======================================  ======================  ======================
Figure                                  Run 06                  Run 07
======================================  ======================  ======================
hold buffers                            5,290                   3,535
after the tree, on the global routes    4,246, 1,044            2,969, 566
output buffers                          --                      9
placed cells                            55,024                  53,293
cell area                               8,504.2 um2             8,352.7 um2
final utilization                       61.25%                  60.17%
global route                            23.7% of tracks         23.5% of tracks
lane spread, SS and FF                  3.9 to 7.0 ps           4.6 to 7.2 ps
core_clk insertion delay, skew (SS)     281.2 ps, 39.9 ps       283.9 ps, 42.6 ps
SLVT share                              7.8%                    8.9%
floorplan checks                        pass                    pass
======================================  ======================  ======================

``make targets`` and ``make check-floorplan`` pass. The breakdown script was
seen to stop on a layout with parasitics of another (410 drivers without
them) and on one whose hold buffers bear other names.

Not run
-------

Only the slack and electrical checks of sign-off ran. The whole sign-off
(equivalence, RTL match, structure, layout and deck checks, power) was not run
on this build, and the final netlist has changed, so it is due. The GDS was
rebuilt but not checked, the hand-off views were not rebuilt, and
``signoff.csv`` still holds run 06's figures. The repair still keeps about
28 ps beyond the margin at the median buffered end. Buffer steps of 12 to
17 ps and chains shared by several ends explain part of it; the rest was not
traced. The platform's delay cells, which
the dont-use list bars, would take fewer cells: replayed after run 06's tree,
hold repair with them free added 1,647 cells against 3,784. That was not
tried in a build.

Afterwards
----------

The whole sign-off of this flow ran in run 09, after the totals fix in the RTL
and with a clock buffer of its own for each SRAM. The totals fix moved the
placement, and that build has 3,730 hold buffers, 29% fewer than run 06's
5,290, with hold met at +6.5 ps (func and shift at FF) and SIGNOFF PASS.
