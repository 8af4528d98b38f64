Run 09: the closed design, SIGNOFF PASS, figures recorded
=========================================================

Run 09 is the first whole sign-off of the design with the flow of run 07 (hold
repair only where it is needed), the totals fix in the RTL and a clock buffer
of its own for each SRAM. It was built at 6 threads into an empty build
folder with ``make release-views`` (synthesis through the hand-off views,
which were then committed), followed by ``make signoff
SIGNOFF_ARGS=--record``, which wrote ``runs/signoff.csv``.

A first attempt, on the same files without the SRAM clock buffers, failed
only the ``clocks`` check, 28 checks passing:

::

    FAIL  clocks       23 of 25 items passed, 1445 s
            fail slew/func/TT: 65.344 ps (at most 60), u_snapshot.g_macro[5].rdata_q[59]$_DFF_P_/CLK; 10 of 10452 pins over

The totals fix had changed synthesis slightly, and with it the placement of
the snapshot read registers. The tree builder then left the 64 read registers
of snapshot SRAM 5 on the root net of their clock gate, and the flow hung the
SRAM's clock pin on that net, 31.2 um from the nearest register. The pin and
its wire pushed the slew at the far registers over the limit. The clock-tree
script now gives each SRAM a ``BUFx12f`` of its own, driven from the net that
feeds the leaf buffer of its nearest registers, so the SRAM keeps their depth
of the tree and loads no leaf. The worst clock-pin slew at TT fell to 37.9 ps.

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 382 s
    PASS  slack        45 of 45 items passed, 1290 s
    PASS  rtl          7 of 7 items passed, 2056 s
    PASS  ir           2 of 2 items passed, 2600 s
    PASS  clocks       25 of 25 items passed, 2942 s
    PASS  drc          3 of 3 items passed, 3138 s
    PASS  gatesim      24 of 24 items passed, 3245 s
    PASS  mutants      2 of 2 items passed, 3415 s
    SIGNOFF PASS tiadc_corrector: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

Slack by mode and corner (ns), run 06 and run 09:

=====  ======  ========  ========  =======  =======
Mode   Corner  Setup 06  Setup 09  Hold 06  Hold 09
=====  ======  ========  ========  =======  =======
func   SS      0.0407    0.0333    0.0171   0.0160
func   TT      0.1810    0.1867    0.0131   0.0124
func   FF      0.1839    0.1868    0.0080   0.0065
shift  SS      0.3726    0.3489    0.0171   0.0160
shift  TT      0.4558    0.4359    0.0131   0.0124
shift  FF      0.5051    0.4848    0.0030   0.0065
=====  ======  ========  ========  =======  =======

TNS is 0 in every mode and corner. The worst setup path at func SS runs from
the sample window into a branch FIR of lane 1. The worst hold at FF is an SRAM
write-data input of the statistics memory, which asks 50 ps of hold.

Other figures, against run 06:

======================================  ==================  ==================
Figure                                  Run 06              Run 09
======================================  ==================  ==================
placed cells (sign-off count)           55,024              53,232
hold buffers                            5,290               3,730
synthesized cells (sign-off count)      46,138              46,212
standard-cell area                      8,504.2 um2         8,351.9 um2
wire                                    340 mm              324 mm
power (TT, workload)                    90.1 mW             89.7 mW
static IR drop, VDD and VSS             0.76%, 0.83%        0.60%, 0.63%
clock-pin slew (TT)                     48.0 ps             37.9 ps
core_clk insertion, skew (SS)           281.2 ps, 39.9 ps   313.9 ps, 72.8 ps
lane spread, SS and FF                  3.9 to 7.0 ps       3.3 to 7.1 ps
SLVT share                              7.8%                9.8%
starting utilization                    55.65%              55.70%
coverage, lines and branches            98.7%, 97.6%        99.3%, 98.9%
mutants, all and control                29/30, 18/20        29/30, 19/20
bench, 12 runs together                 17 to 19 s          26.2 s
======================================  ==================  ==================

The core_clk tree is the one figure that moved toward its limit. Its latest
sink is now a read register of snapshot SRAM 5, on the gate's single net
that the tree builder left, at 313.9 ps against the 350 ps limit, and the
skew reached 72.8 ps of the 80 ps allowed. Run 07's build, on the RTL before
the totals fix, had 3,535 hold buffers; the fix moved the placement, and the
flow needs 3,730 here, still 29% fewer than run 06.

The project's checks in the same make run passed: lane spread, clock tree,
SLVT share, utilization, floorplan and scan targets, latency (15 and 16
cycles), the four-state run, both equivalence steps of the routed netlist and
the scan shift through the eight chains (2,803 shift cycles). The SRAM figures
rest on typical-only abstract views and are estimates.
