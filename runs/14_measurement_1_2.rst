Run 14: hold buffers and power of release 1.2, before release 2.0
=================================================================

Release 2.0 will be a new layout. Before it is made, release 1.2's routed
layout was measured with the project's own scripts: where its hold buffers
go, and what its power is made of. Nothing in the layout flow changed. The
layout was built on commit dfc7395 with ``make eco-eco-final eco-eco-gds
THREADS=8``, which built 1.0, 1.1 and 1.2 in turn. The measurements ran at
4 threads, with the scripts of this commit, which no layout stage reads.

Release 1.2 holds exactly 3,581 hold buffers (instances ``hold<N>``):
2,448 BUFx2 RVT, 9 BUFx2 LVT and 1,124 BUFx4 RVT, and no delay cell. A
``grep`` finds the same 3,581 in the DEF and in the netlist. They draw
0.43 mW of the 90.45 mW on the workload.

What changed in the scripts
---------------------------

* ``scripts/hold_breakdown.tcl`` also accepts the library's delay cells
  (``HB*``) as hold buffers. A ``hold<N>`` that is neither ``BUF*`` nor
  ``HB*`` still stops it. It now reads the release's own constraints (``SDC``,
  and ``SDC_SHIFT`` in an ECO build) instead of 1.0's, and it writes the kind
  and master of each path's end.
* ``scripts/hold_breakdown.py`` splits the buffers and the ends by the class
  of the end. It stops on any line that it cannot read.
* ``scripts/power_breakdown.py`` and ``make power-breakdown``
  (``flow/backend.mk``) are new. ``POWER_DIR`` defaults to sign-off's own
  folder for the configuration, ``build/signoff/<configuration's name>``.
* ``hold-breakdown`` and ``power-breakdown`` join ``ECO_LAYOUT_TARGETS``
  (``flow/eco.mk``), so ``make eco-eco-<target>`` reaches 1.2's folder.

End classes, in this order: an output port; an SRAM macro input pin; a
lockup latch (``DLL*`` masters); the SI pin of a flop (``SDF*``, ``DFF*``);
any other pin of a synchronizer stage; the D pin of a flop; other. A
synchronizer stage is a register whose name matches ``*sync*stage[0-9]_q*``.
On 1.2's netlist this matches exactly the 88 synchronizer registers (68
SDFHx1, 20 DFFASRHQNx1), the same set that ``*sync*`` with ``*stage*``,
``*rst_sync*``, ``*reset_sync*`` and ``*u_*_sync*`` pick among the registers:

* ``u_*_sync.sync_stage<N>_q``: acknowledge, request, IRQ, pointer, stall
  and beat synchronizers
* ``u_ahb.u_core_rst_seen.sync_stage<N>_q``
* ``u_core_rst_sync``, ``u_bus_rst_sync``, ``u_lane_rst_sync<N>`` and
  ``u_lane<N>.u_reset_sync``, ``.stage<N>_q``

Those patterns also match tie cells, but a tie cell is never the end of a
path. A buffer's class, and its launch and capture trees, are those of the
worst path through the pins that it serves, over the four sessions, with the
buffers taken out.

Commands
--------

From the work folder. The layout stages' content stamps hold the ``THREADS``
of the command line. So ``make eco-eco-hold-breakdown THREADS=4`` would
build all three layouts again at 4 threads. Instead, the targets ran in
1.2's folder with the variables that ``eco-eco-`` passes (printed by ``make
-n eco-eco-hold-breakdown THREADS=8``). ``-o`` holds the routed files as they
are::

    make --no-print-directory BUILD=build/eco/eco THREADS=4 RELEASE=1.2 \
      SOURCE_ROOT=build/eco/eco/src RTL_FILES="..." \
      SDC_FUNC=build/eco/eco/src/constraints/tiadc_corrector_func.sdc \
      SDC_SHIFT=build/eco/eco/src/constraints/tiadc_corrector_shift.sdc \
      CONSTRAINTS_DIR=build/eco/eco/src/constraints \
      SIGNOFF_CONFIG=signoff/tiadc_corrector_eco12.toml RELEASE_DIR=views/1.2 \
      ECO_START=build/eco/backend/final.odb ECO_START_CHAINS=build/eco/pnr/scan_chains.txt \
      FLOORPLAN_START=build/pnr/place_scan \
      FLOORPLAN_CHECK_DEF=build/eco/eco/final/tiadc_corrector.def \
      -o build/eco/eco/final/tiadc_corrector.def \
      -o build/eco/eco/final/tiadc_corrector.spef hold-breakdown      # 37 s
    signoff run signoff/tiadc_corrector_eco12.toml -j 4 --only power \
      --out /var/cache/s7/signoff_power12                              # 759 s
    make (the same variables) POWER_DIR=build/signoff_power12 power-breakdown   # 3 s

The sign-off configuration's files (``synth``, ``def``, ``gds``, the
``design.json``, the constraints) all lie under ``build/eco/eco``. The power
check needed nothing beyond what that build made. The hand-off views that
``[[rebuilt]]`` names were not built, and the power check did not need
them::

    PASS  power        8 of 8 items passed, 755 s
    figures: power_mw=90.451
    SIGNOFF PARTIAL tiadc_corrector_eco12 (not signed off): 1 passed

The hold sessions time the flow's extraction
(``build/eco/eco/final/tiadc_corrector.spef``) at SS (slow) and FF (fast).
Sign-off's own extraction, which run 07 used, was not used here.

Hold buffers
------------

From ``make hold-breakdown`` above
(``build/eco/eco/hold_breakdown/tables.rst``).

Ends that miss hold with the hold buffers taken out:

======  ======  =====  ========  =========
Mode    Corner  Ends   WNS (ps)  TNS (ps)
======  ======  =====  ========  =========
func    SS      56     -34.0     -926
func    FF      697    -33.6     -9,936
shift   SS      263    -110.2    -9,059
shift   FF      939    -87.5     -21,468
======  ======  =====  ========  =========

The same ends by the trees of the launching and the capturing register:

====================  =======  =======  ========  ========
Launch to capture     func SS  func FF  shift SS  shift FF
====================  =======  =======  ========  ========
core_clk to core_clk  56       696      56        696
fwd_clk0 to core_clk  --       --       33        36
fwd_clk1 to core_clk  --       --       36        36
fwd_clk2 to core_clk  --       --       35        36
fwd_clk3 to core_clk  --       --       33        36
hclk to core_clk      --       --       62        91
inputs to core_clk    --       --       8         8
inputs to hclk        --       1        --        --
====================  =======  =======  ========  ========

By the class of the end:

==================  =======  =======  ========  ========  ======
End class           func SS  func FF  shift SS  shift FF  Any
==================  =======  =======  ========  ========  ======
SRAM input          10       602      10        602       602
flop D              0        1        177       211       212
flop SI             46       94       46        94        94
synchronizer stage  0        0        30        32        32
lockup latch        0        0        0         0         0
output port         0        0        0         0         0
other               0        0        0         0         0
all                 56       697      263       939       940
==================  =======  =======  ========  ========  ======

The buffers, by the mode and corner where the ends that they serve miss hold
without them:

===================================  =====
Hold buffers                         1.2
===================================  =====
needed in both modes                 1,554
needed in shift only                 1,468
needed in func only                  1
at ends that meet hold without them  558
needed at FF only                    1,522
needed at SS and FF                  1,501
needed at SS only                    0
===================================  =====

=====================  ==============  ==========  =======  =====
Worst served path      Needed in func  Shift only  Neither  All
=====================  ==============  ==========  =======  =====
core_clk to core_clk   1,554           0           531      2,085
hclk to core_clk       0               347         0        347
fwd_clk0 to core_clk   0               326         0        326
fwd_clk1 to core_clk   0               264         0        264
fwd_clk2 to core_clk   0               255         1        256
fwd_clk3 to core_clk   0               252         0        252
inputs to core_clk     0               24          2        26
hclk to outputs        0               0           20       20
inputs to hclk         1               0           3        4
inputs to fwd_clk0     0               0           1        1
=====================  ==============  ==========  =======  =====

By the class of the end. The slack is each buffered end's hold slack with the
buffers in place, the worst of the four sessions:

==================  =======  ==========  =====  ==========  ==========  =====  =========  =======
End class           Buffers  Both modes  Shift  Func only   Neither     Ends   Median     Worst
                                         only                                  slack(ps)  (ps)
==================  =======  ==========  =====  ==========  ==========  =====  =========  =======
SRAM input          1,461    1,383       0      0           78          669    34.2       13.9
flop D              1,297    0           1,291  1           5           252    34.1       11.7
flop SI             624      171         0      0           453         544    19.4       10.2
synchronizer stage  179      0           177    0           2           49     43.9       13.9
output port         20       0           0      0           20          14     19.6       15.4
lockup latch        0        0           0      0           0           0      --         --
other               0        0           0      0           0           0      --         --
all                 3,581    1,554       1,468  1           558         1,528  30.0       10.2
==================  =======  ==========  =====  ==========  ==========  =====  =========  =======

By pin, the SRAM buffers serve 1,170 ``wd_in``, 239 ``addr_in``, 28
``ce_in`` and 24 ``we_in``. The synchronizer buffers serve 149 D pins and 30
``RESETN`` pins. The D pins are the first stages of the lane pointer, stall
and bus request synchronizers. The ``RESETN`` pins are those of the reset
synchronizers (``u_lane_rst_sync<N>``, ``u_core_rst_sync``,
``u_bus_rst_sync``), in shift. No buffer sits between a first and a second
stage. The 558 buffers at ends that meet hold without them mostly serve ends
within the flow's repair margins (5 ps after the tree, 10 ps on the global
routes). Their ends keep under 5 ps without them at 223 buffers, 5 to 10 ps
at 192, and 10 ps or more at 143, of which 106 are at scan inputs.

Before this run, the session read 1.0's constraints in every release. On
1.2's layout, func SS then showed 62 ends and a WNS of -68.5 ps instead of
56 and -34.0 ps (func FF: 703 ends). The 6 extra ends are the four stall
synchronizer first stages and the two bus reset synchronizer ``RESETN`` pins.
The 1.1 and 1.2 constraints exclude their hold checks. Both sessions were run
by hand with ``SDC=constraints/tiadc_corrector_func.sdc``, in
``build/eco/eco/hold_breakdown_sdc10``.

Power
-----

From ``make power-breakdown`` above (``build/eco/eco/power_breakdown/tables.rst``),
on sign-off's run of the workload (``test=workload``), mode func, corner TT,
with 100% of 219,999 pins annotated. In mW:

====================  =========  =========  ========  ========  ==============  ======  =====
Group                 Instances  Switching  Internal  Leakage   power.macro_mw  Total   Share
====================  =========  =========  ========  ========  ==============  ======  =====
clock network         321        3.669      1.963     0.002     --              5.634   6.2%
registers             10,508     2.432      15.636    0.011     --              18.079  20.0%
combinational logic   238,869    7.835      5.115     0.054     --              13.005  14.4%
hold buffers          3,581      0.100      0.332     0.000     --              0.433   0.5%
SRAM macros           10         0.007      2.005     1.289     50.000          53.301  58.9%
total                 253,289    14.043     25.052    1.357     50.000          90.451  100%
====================  =========  =========  ========  ========  ==============  ======  =====

The groups are sign-off's own, read from its session's ``GROUP`` lines. The
clock network is every cell whose output carries a clock, and the registers
are the rest of ``all_registers``. The 50 mW on the macros is the
specification's ``power.macro_mw`` (6 mW on each of the eight snapshot
macros, 1 mW on each of the two statistics macros). Sign-off adds it to the
total and to the macros, not to a kind. The combinational row counts 198,944
fill and tap cells that draw nothing, and there are no pads. Groups, kinds
and total match sign-off's figures to 0.001 mW; the script allows 1%. The
total, 90.4514 mW, is also run 13's figure. The hold buffers are 3.2% of sign-off's combinational figure of
13.44 mW.

Checks seen to fail
-------------------

``build/eco/eco/hold_breakdown_selftest/commands.sh`` and
``build/eco/eco/power_breakdown_selftest/commands.sh`` hold the commands. The
hold session, on a copy of 1.2's DEF with ``hold4490`` made an INVx2::

    sed 's/^\(    - hold4490 \)BUFx2_ASAP7_75t_R /\1INVx2_ASAP7_75t_R /' \
      build/eco/eco/final/tiadc_corrector.def > $T/inverter.def
    THREADS=4 BUILD_DIR=build/eco/eco ... HOLD_MODE=func HOLD_CORNER=fast \
      CHECK_DEF=$T/inverter.def CHECK_SPEF=build/eco/eco/final/tiadc_corrector.spef \
      laypnr -threads 4 -exit scripts/hold_breakdown.tcl
    Error: hold_breakdown.tcl, 139 hold4490 is a INVx2_ASAP7_75t_R, not a buffer or a delay cell

The same buffer as an HB1xp67 was accepted (3,581 removed, 697 ends at func
FF, as above). ``hold_breakdown.py`` stopped on a session table with one line
cut short (``unparsed line``). ``power_breakdown.py`` stopped in all four of
its cases: one SRAM given 5 mW more (``the instances add up to 95.4514 mW,
sign-off's total is 90.4514 mW``), a line cut short, the leakage figure taken
out of ``report.json``, and a missing ``clocks.log``. ``make power-breakdown``
with a ``POWER_DIR`` that holds no run stops with exit status 2.

Not measured
------------

* Hold at TT, and the hold sessions with sign-off's own extraction of each
  corner (run 07 used it). A buffer counts as needed when its end misses
  hold at zero slack, not at the flow's margins.
* Power in the shift mode, at another corner, or with glitches. The SRAM
  power is the specification's estimate.
* IR drop and the rest of sign-off: only ``--only power`` ran. No release bar
  was judged.
* ``make hold-breakdown`` was not run again on 1.0 or 1.1 with the new
  scripts. ``make eco-eco-hold-breakdown`` and ``make
  eco-eco-power-breakdown`` were not run through the top level, because of
  the rebuild described under Commands.
* ``make hold-breakdown`` piped the script into ``tee``, so make did not see
  it fail. The script's exit status was checked on its own (0), and the
  recipe now writes the tables to a file and stops on the script's status.
