Releases
========

The block is handed off as release 2.2. Release 1.0 is the design as laid
out and signed off from ``rtl/``. Every later release changes it by a patch
in ``eco/``, which make applies to a copy of the sources under the build
folder, so ``rtl/``, ``tb/`` and each earlier patch stay as they were and
every release still builds at HEAD. Releases 1.1, 1.2 and 2.1 are
functional ECOs on the routed layout of the release before. Releases 2.0
and 2.2 are laid out anew behind the outline, pins and pin order of the
release before.

=======  =======  ===================================  ==========================  ===============
Release  Commit   Change                               Layout                      Release run
=======  =======  ===================================  ==========================  ===============
2.2      d262ec5  the faults of 2.1 mended: lane       new layout of 2.1's design  run 28
                  resets in the marker search,         with three patches
                  GAIN_0, settings in a decision,
                  stores, early captures, irq, start
                  level 2, resets asserted on a
                  clock edge
2.1      86c12fa  lane reset bypass muxes as kept      cell swap ECO on 2.0        run 18
                  cells, no func-mode lane reset
                  crossing entry
2.0      1856998  none in function                     new layout of 1.2's design  run 15
1.2      113fa5f  lane write sides watch core_clk      ECO on 1.1                  run 13
1.1      97ad9c1  bus reset also resets the core       ECO on 1.0                  run 12
                  side of the bus handshakes
1.0      d75eda3  --                                   from ``rtl/``               run 11
=======  =======  ===================================  ==========================  ===============

Each release's build folder lies inside the one it is made from:
``build/`` holds 1.0, ``build/eco/`` 1.1, ``build/eco/eco/`` 1.2,
``build/eco/eco/new/`` 2.0, ``build/eco/eco/new/eco/`` 2.1 and
``build/eco/eco/new/eco/eco/`` 2.2. A target of
a later release's folder is run from the top with the folder's path as a
prefix, for example ``make eco-eco-new-eco-handoff`` for 2.1's hand-off
views. ``make signoff`` builds 2.2 from 1.2's patched sources through 2.0's
layout, 2.1's ECO and 2.2's new layout, and signs off 2.2 alone. ``make
signoff-all`` builds and signs off every release in turn. Both end by
comparing the final DEFs with ``runs/final_defs.sha256``, the hashes of runs
18 and 24.

To rebuild a release at its own commit, check the commit out, point
``build/`` at an empty folder and run ``make -j 4 signoff
SIGNOFF_ARGS=--release THREADS=8``. At the commits of 1.0 to 2.1 ``make
signoff`` builds and signs off 1.0 and every release up to the commit's, and
at 2.2's it builds what 2.2 is made of and signs off 2.2 alone.

Figures of every release
------------------------

Each figure of releases 1.0 to 2.0 comes from run 15, the release build of
commit 1856998, which built the layouts of releases 1.0, 1.1 and 1.2 byte
for byte as run 13 did and then release 2.0's new layout. Release 2.1's come
from run 17, its development build and whole sign-off, and run 18, the
release build of commit 86c12fa, gave the same figures and the same four
earlier layouts byte for byte. Release 2.2's come from run 24, its
development build and whole sign-off, and runs 27 and 28, the development
sign-off and the release build of commit d262ec5 with the third patch,
which built the same layout and gave the same figures. The rows on hold cells, power, the core_clk
tree and routed cells are release 2.0's own targets, set against 1.2's
figures, and 2.1's against 2.0's. The last four rows are release 2.1's own.
The SRAM figures (timing through the macros, their power and the IR drop)
rest on the kit's typical-only abstract views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 11 11 10 10 10 10 12 12 12

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 2.0
     - Release 2.1
     - Release 2.2
     - Made by
   * - throughput
     - 4 samples per core cycle
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - bench run ``test=workload``
   * - latency, FIFO read to port
     - at most 18 core cycles
     - 16 (15 for the first half of an entry)
     - 16 (15)
     - 16 (15)
     - 16 (15)
     - 16 (15)
     - 16 (15)
     - ``make latency``
   * - setup, every mode and corner
     - 0 ps or better
     - +33.3 ps worst (func, SS), TNS 0
     - +33.1 ps worst (func, SS), TNS 0
     - +33.0 ps worst (func, SS), TNS 0
     - +29.1 ps worst (func, SS), TNS 0
     - +29.1 ps worst (func, SS), TNS 0
     - +27.5 ps worst (func, SS), TNS 0
     - sign-off ``slack``
   * - hold, every mode and corner
     - 0 ps or better
     - +6.5 ps worst (func and shift, FF)
     - +8.9 ps worst (func and shift, FF)
     - +7.5 ps worst (func and shift, FF)
     - +3.8 ps worst (func and shift, FF)
     - +3.8 ps worst (func and shift, FF)
     - +5.2 ps worst (removal in shift, FF; hold +5.8 ps)
     - sign-off ``slack``
   * - lane spread
     - 50 ps per lane, SS and FF
     - 3.3 to 7.1 ps
     - 3.3 to 7.1 ps
     - 3.1 to 7.3 ps
     - 4.5 to 8.2 ps
     - 4.5 to 8.2 ps, each lane and corner equal to 2.0's
     - 5.7 to 7.2 ps
     - ``make lane-spread``
   * - core_clk tree
     - insertion 350 ps, skew 80 ps (SS)
     - 313.9 ps, 72.8 ps
     - 314.6 ps, 72.8 ps
     - 319.1 ps, 76.5 ps
     - 265.2 ps, 63.6 ps
     - 265.2 ps, 63.6 ps
     - 272.0 ps, 66.0 ps
     - ``make clock-tree``
   * - starting utilization
     - 56%
     - 55.70%
     - 1.0's start
     - 1.0's start
     - 55.93%
     - 2.0's start
     - 55.68%
     - ``make check-floorplan``
   * - die area
     - at most 22,063 um2
     - 22,062.6 um2 (210.06 x 105.03 um)
     - the same
     - the same
     - the same
     - the same
     - the same
     - sign-off ``goals``
   * - size
     - about 50,000 placed cells
     - 48,745 before the clock tree, 53,232 routed, ``FIR_TAPS`` = 6
     - 53,287 routed
     - 54,335 routed
     - 51,745 routed
     - 51,745 routed
     - 51,541 routed
     - flow log, sign-off ``size``
   * - SLVT share
     - at most 35% of cells
     - 9.8%
     - 9.9%
     - 10.5%
     - 9.3%
     - 9.3%
     - 9.8%
     - ``make slvt-share``
   * - static IR drop
     - 3% per rail
     - 0.63% worst rail (estimate)
     - 0.63% worst rail (estimate)
     - 0.63% worst rail (estimate)
     - 0.81% worst rail (estimate)
     - 0.81% worst rail (estimate)
     - 0.82% worst rail (estimate)
     - sign-off ``ir``
   * - routing layers
     - M1 to M7
     - signal M2 to M7, grid to M7
     - the same
     - the same
     - the same
     - the same
     - the same
     - sign-off ``routing``
   * - scan
     - full scan, 8 chains
     - 10,429 flops, chains of 1,301 to 1,304, shift simulation passes
     - 10,430 flops, chains of 1,302 to 1,304, passes
     - 10,483 flops, chains of 1,302 to 1,324, passes
     - 10,483 flops, chains of 1,306 to 1,311, passes
     - 10,483 flops, chains of 1,306 to 1,311 (2.0's), passes
     - 10,503 flops, chains of 1,312 to 1,313, passes
     - ``make scan-shift``
   * - coverage
     - 90% lines and branches
     - 99.3% of lines, 98.9% of branches
     - 99.3% of lines, 98.9% of branches
     - 99.4% of lines, 98.9% of branches
     - 99.4% of lines, 98.9% of branches
     - 99.4% of lines, 99.1% of branches
     - 99.2% of lines, 99.0% of branches
     - sign-off ``coverage``
   * - mutants
     - 85% of all, 70% in control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - sign-off ``mutants``
   * - bench time
     - 40 s for the 12 runs
     - 19.8 s
     - 22.1 s (the bus-reset test grew)
     - 20.2 s
     - 22.8 s
     - 20.2 s
     - 10.7 s
     - sign-off ``bench``
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release``, 30 checks passed, ``lock`` among them
     - SIGNOFF PASS with ``--release``, 31 passed
     - SIGNOFF PASS with ``--release``, 31 passed
     - SIGNOFF PASS with ``--release``, 31 passed
     - SIGNOFF PASS with ``--release``, 31 passed (run 18)
     - SIGNOFF PASS with ``--release``, 31 passed (run 28)
     - ``make signoff``
   * - hold cells
     - 2.0: at most 2,000
     - 3,730
     - 3,569
     - 3,581
     - 1,770
     - 1,770 (2.1: at most 2.0's 1,770)
     - 1,504 (2.2: at most 2,000)
     - ``make hold-breakdown``, ``make eco-eco-new-hold-buffers``
   * - power on the workload (TT)
     - 2.0: below 1.2's 90.45 mW
     - 89.71 mW
     - 89.74 mW
     - 90.45 mW
     - 89.43 mW
     - 89.4306 mW (2.1: at most 2.0's 89.4307 mW)
     - 89.5416 mW (2.2: at most 90.54 mW)
     - sign-off ``power``, ``goals``
   * - core_clk skew and insertion (SS)
     - 2.0: at most 70 ps and 319.1 ps
     - 72.8, 313.9 ps
     - 72.8, 314.6 ps
     - 76.5, 319.1 ps
     - 63.6, 265.2 ps
     - 63.6, 265.2 ps (2.1: within 1 ps of 2.0's)
     - 66.0, 272.0 ps
     - ``make eco-eco-new-clock-tree``
   * - routed cells
     - 2.0: below 1.2's 54,335
     - 53,232
     - 53,287
     - 54,335
     - 51,745
     - 51,745
     - 51,541 (2.2: at most 52,385 placed)
     - sign-off ``size``, ``goals``
   * - func-mode ``other`` crossing entries
     - 2.1: none (1.0's shift-mode entry stays)
     - none
     - none
     - one, lane resets into 36 flops
     - one, lane resets into every lane register (1,096 crossings)
     - none; crossings 14 of 14 items pass
     - none; crossings 15 of 15 items pass
     - sign-off ``crossings``
   * - ECO cells moved, added, removed
     - 2.1: 0, at most 24, at most 4
     - --
     - 0, 755, 700
     - 0, 1,532, 484
     - -- (new layout)
     - 0, 4, 4
     - -- (new layout)
     - sign-off ``frozen``, ``goals``
   * - ECO nets routed anew
     - 2.1: at most 112
     - --
     - 1,856
     - 3,495
     - --
     - 16
     - --
     - sign-off ``frozen``, ``goals``
   * - capture clocks and their wires
     - 2.1: unchanged from 2.0
     - --
     - --
     - flops and clock cells unchanged; wires of 6 of 24 nets moved
     - --
     - 104 flops, 21 clock cells, 25 nets: 0 changed, wires too
     - -- (placed and clocked anew, held to the lane spread)
     - ``make eco-eco-new-eco-capture-clocks``, ``capture-clock-wires``

Release 2.2
-----------

Release 2.2 is commit d262ec5. It is release 2.1's design with three patches,
laid out anew behind 2.1's outline, pins and pin order, and it mends the
faults of 2.1 that are known: the five of 2.1's functional review (rows X1
to X5) and the two points it noted, a core reset during a lane reset's
marker search that could count-align on two marker sets, FIFO margins that
a lane's drift within the stated figures could exceed, and resets whose
assertion reached part of a function at one clock edge and the rest at the
next. The plans of the first two patches were reviewed before they were
laid out (rows Y1 to Y7 and Z1 to Z4); the third, one constraint line, was
not reviewed.

Patches
  ``eco/rulings.patch`` carries the rulings of the specification's release
  2.2 section: in ``tiadc_lane_align`` a lane reset flushes every reader
  until the reset lane's reader restarts, a level overflow in that search is
  quiet and drops the head, and count alignment waits for the lanes' next
  start; GAIN_0's write strobe reaches the estimator; ``tiadc_est_step``
  takes its settings at the start and a loss of alignment cancels it; a
  store cut off by ``est_enable`` or alignment is discarded; a bus capture
  request waits for alignment; and ``irq`` comes from the synchronized
  EVENTS and the IRQ_ENABLE in force. ``eco/alignment_resets.patch`` sets
  the start level to 2, gives ``tiadc_reset_sync`` its clocked and immediate
  kinds, adds the handshakes' core reset and the stream's four lane resets
  as immediate synchronizers, loads the settings copy through a clock gate,
  and changes the reset constraints with them. ``eco/hold_uncertainty.patch``
  gives the clock pins of the lanes' FIFO storage flops the hold uncertainty
  of every clock (8 ps) beside their own setup uncertainty (100 ps). Sign-off
  reads a pin's uncertainty in place of the clock's, so this line is what
  gives those 992 hold checks their 8 ps. The router's timer applies 8 ps
  there either way, and the layout is byte for byte the one without the
  line (run 27). The first two patches add ten bench
  tests, which run apart from the sign-off bench (``make
  release-tests-22``, in CI) and fail on 2.1's RTL but for two that hold
  behaviour 2.1 shares (``make -k release-tests-22-on-21``). The five review
  cases pass unchanged on 2.2's sources (``make review-cases-22``, in CI).

Reset check
  ``make eco-eco-new-eco-eco-reset-clears`` (in CI) and ``reset-clears-final``
  follow each reset through the clear pins of the synchronizers and pass:
  the clears reach only the synchronizers' second flops and flops that
  decide a whole step on their own. On 2.1's netlist the self-test fails as
  it must (the core reset reaches 1,271 flops that way).

Layout
  ``build/eco/eco/new/eco/eco/``, with 2.1's layout settings
  (``flow/settings_2.0.tcl``). The abstract and pin order equal 2.1's. An
  ECO of the rulings patch alone on 2.1's routed layout stopped 107 ps short
  of setup (run 22). Its scripts stay in the tree but out of the build, and
  it runs at commit a2bea1f with ``make eco-eco-new-eco-eco-final
  ECO_LAYOUT_2.2=eco``.

Sign-off configuration
  ``signoff/tiadc_corrector_22.toml``, with the locked limits, a ``[frozen]``
  table that starts from 2.1's routed DEF and keeps ports, pins, pin order
  and outline, goals derived from the trial netlist's difference to 2.1's
  (placed cells at most 52,385, power at most 90.54 mW), and crossings that
  name the new synchronizers' reach.

Release run
  Run 28 built 2.0, 2.1 and 2.2 from a clean clone of d262ec5 into an empty
  build folder beside the locked limits with ``make -j 4 signoff
  SIGNOFF_ARGS=--release THREADS=8`` in 52.7 minutes, with CI running
  beside it::

      SIGNOFF PASS tiadc_corrector_22: 31 passed; not applicable: antenna, levels, faults

  and 2.2's final DEF is byte for byte run 24's (df8346c0...). Run 25 had
  built the same layout from commit 13c7faf, without the third patch, in
  29.1 minutes, and run 26 built and signed off every release from 1.0 to
  2.2 with ``make signoff-all`` from a clean clone of 34a6c3f, also without
  it, in 116.0 minutes, with six summary lines of SIGNOFF PASS and every
  final DEF the recorded one.

Hand-off views
  ``views/2.2/``. The LEF and pin order are byte for byte 2.1's, and the
  timing models are new with the layout.

Release 2.1
-----------

Release 2.1 is commit 86c12fa. It is release 2.0's routed layout with four
gates swapped by an ECO, so that no raw lane reset reaches a register's data
logic in functional mode and its sign-off configuration needs no func-mode
``other`` crossing entry. It changes no function.

The cause (run 16): synthesis made each lane reset synchronizer's test
bypass mux an OA222 whose redundant third term reads the raw lane reset,
and the lane's write side uses the synchronized reset in its data logic, so
the reset reached the lane's 270 write-side registers through that term.
``make eco-eco-new-reset-reach`` lists the four cells, one per lane, and
nothing else.

Patch
  ``eco/lane_reset_mux.patch``, applied by make after the two earlier ones
  to a copy of 2.0's sources, builds the mux of ``tiadc_reset_sync`` from one
  instantiated OA22x2 cell (``u_bypass_mux``) that synthesis keeps. With
  test_mode low its raw-reset input is held off. On a netlist synthesized
  from the patched sources, sign-off's crossings passed without the entry
  before any layout work.

ECO
  The ECO (``build/eco/eco/new/eco/``) swaps cells instead of copying
  register cones. ``flow/eco_swaps.py`` finds the gate of 2.0's routed
  netlist that computes each lane's kept cell's function (the OA222), and
  the ECO stage puts the kept cell in its footprint, on its nets. The six
  other synchronizers pass no raw reset on in 2.0 and keep 2.0's gates, so a
  new layout of 2.1's sources would differ from the ECO's in those six
  places. Hold repair aims at 2.0's own worst hold slack, so no end that 2.0
  accepted is padded again. Counts against 2.0 (run 17): 4 cells added, 4
  removed, 0 moved, 16 nets routed anew (18 in the stage's own count), no
  hold cell added, and power 89.4306 mW against 2.0's 89.4307 mW.

Checks of the layout
  The cell count, the clock trees, the capture flops with their clock cells
  and wires, the lane spread and the abstract equal 2.0's. The reset listing
  finds no data end behind a raw reset in the routed netlist. Full
  equivalence proofs hold the synthesized netlist to the patched sources,
  the routed netlist to the synthesized one, and 2.0's sources to 2.1's
  netlist (``make eco-eco-new-eco-equivalence-sources``).

Sign-off configuration
  ``signoff/tiadc_corrector_21.toml``, with the locked limits and a
  ``[frozen]`` table that starts from 2.0's routed DEF and keeps ports,
  pins, pin order, outline, placement and clock trees. The four removed
  gates are listed in ``signoff/tiadc_corrector_21.removed.toml``. The goals
  come from the swap plan (cells moved 0, added at most 24, removed at most
  4, nets routed anew at most 112, hold cells at most 1,770, power at most
  2.0's 89.4307 mW), and the crossings are 2.0's without the func-mode lane
  reset entry.

Release run
  Run 18 built all five releases from a clean clone of 86c12fa into an empty
  build folder beside the locked limits with ``make -j 4 signoff
  SIGNOFF_ARGS=--release THREADS=8`` in 208.5 minutes, and the 1.0, 1.1,
  1.2 and 2.0 layouts are byte for byte run 15's::

      SIGNOFF PASS tiadc_corrector_21: 31 passed; not applicable: antenna, levels, faults

  Run 19 built 2.1 alone with ``make signoff`` in 50.8 minutes, with the
  same summary line and 2.1's final DEF byte for byte run 18's. Run 21
  built and signed off every release again with ``make signoff-all`` from
  a clean clone of 8027f74 in 92.5 minutes, with the same five summary
  lines and all five final DEFs byte for byte run 18's.

Hand-off views
  ``views/2.1/``. The LEF and pin order are byte for byte 2.0's, and the
  timing models are written again from the ECO layout.

Make targets
  ``make eco-eco-new-eco-<target>`` (a target of its build folder),
  ``make eco-eco-new-eco-release-views``, ``make eco-eco-new-eco-cones``
  (the swap plan), ``make eco-eco-new-eco-holds`` with ``holds-selftest``,
  ``make eco-eco-new-eco-lane-spread-selftest``,
  ``make eco-eco-new-eco-equivalence-sources``, and ``make reset-reach`` and
  ``make reset-reach-final`` in any build folder (the cells at which a raw
  reset meets data logic).

Open in 2.1: the items of 2.0 that concern the layout, and those that name
release 2.1 in the list of known weaknesses below.

Release 2.0
-----------

Release 2.0 is commit 1856998. It is release 1.2's design, the patched
sources that make writes under ``build/eco/eco/src/``, laid out anew in
``build/eco/eco/new/`` by the 1.0 flow with the settings of
``flow/settings_2.0.tcl``. It changes no function, and the abstract LEF and
the pin order are byte for byte 1.2's, so the chip top sees the same block.
Run 14 measured 1.2 first: 3,581 hold buffers, 41% at SRAM inputs at FF and
41% on shift-mode paths from the short lane and bus trees into the long
core_clk tree, and 90.45 mW on the workload, of which the hold buffers draw
0.43 mW.

New layout
  What changed, each measured at the clock tree stage of 1.0's placement
  before the layout (run 15): hold repair may use the delay cells HB1 to HB4
  (RVT), which give an end its delay in fewer cells (1,434 cells at the tree
  against 3,476), and every clock tree is built of SLVT buffers, which
  shortens the core_clk tree by 48 ps and its skew by 5 ps. The SRAM clocks
  hung one level earlier and a delayed hclk tree were measured and dropped.
  Synthesis, scan stitching, placement, the trees and routing are otherwise
  1.0's. Scan stitching now ends no tree's part of a chain on a
  synchronizer's first stage (review row V2), which leaves 1.0's chains as
  they were. The chains are stitched afresh (1,306 to 1,311 flops), and
  their inversions differ from 1.2's (integration notes). Counts (run 15):
  51,745 routed cells against 1.2's 54,335, 1,770 hold cells against 3,581,
  and a core_clk tree of 265.2 ps insertion and 63.6 ps skew against
  319.1 ps and 76.5 ps.

Lane reset entry
  The plan to keep each reset synchronizer's test bypass mux apart in
  synthesis failed. In every attempt the lane synchronizers' mux kept a
  redundant term of the raw lane reset (run 15). The func-mode ``other``
  entry for the lane resets therefore stays and covers every lane register
  behind the synchronizer (1,096 crossings), not only 1.2's 36 watch flops.
  It stands in ``signoff/pending`` as a missed target of release 2.0, which
  release 2.1 closes.

Checks of the layout
  2.0's layout checks also compare its abstract and pin order with 1.2's
  (``make eco-eco-new-abstract-equal``) and bound its hold cells at 2,000
  (``make eco-eco-new-hold-buffers``). ``make eco-eco-new-equivalence``
  proves its synthesized netlist against 1.2's patched RTL and
  ``make eco-eco-new-equivalence-final`` its routed netlist against the
  synthesized one, both full proofs in run 15.

Sign-off configuration
  ``signoff/tiadc_corrector_20.toml``, with the locked limits, a
  ``[frozen]`` table that starts from 1.2's routed DEF and keeps ports,
  pins, pin order and outline, goals below 1.2's power and placed cells,
  and 1.2's crossings.

Release run
  Run 15 built all four releases from a clean clone of 1856998 into an
  empty build folder beside the locked limits with ``make -j 4 signoff
  SIGNOFF_ARGS=--release THREADS=8`` in 156.3 minutes, and the 1.0, 1.1 and
  1.2 layouts are byte for byte run 13's::

      SIGNOFF PASS tiadc_corrector: 30 passed; not applicable: frozen, antenna, levels, faults
      SIGNOFF PASS tiadc_corrector_eco: 31 passed; not applicable: antenna, levels, faults
      SIGNOFF PASS tiadc_corrector_eco12: 31 passed; not applicable: antenna, levels, faults
      SIGNOFF PASS tiadc_corrector_20: 31 passed; not applicable: antenna, levels, faults

Hand-off views
  ``build/eco/eco/new/handoff/`` (``make eco-eco-new-handoff``), kept in
  ``views/2.0/``. The timing views change with the shorter trees, so the
  top must take 2.0's models and insertion delays (integration notes).

Make targets
  ``make eco-eco-new-<target>`` (a target of its build folder),
  ``make eco-eco-new-release-views``, ``make eco-eco-new-abstract-equal`` and
  ``make eco-eco-new-hold-buffers``. ``make hold-breakdown`` and
  ``make power-breakdown`` in any build folder take the hold cells and the
  power on the workload apart (run 14).

Open in 2.0: the items of the earlier releases that concern the design, and
those that name release 2.0 in the list of known weaknesses below.

Release 1.2
-----------

Release 1.2 is commit 113fa5f. It is release 1.1 changed by a second patch
after sign-off, made as a functional ECO on 1.1's routed layout. In 1.1 a
core_clk stop while the forwarded clocks run let the lane writers overwrite
FIFO entries that the reader had not read. After the restart the reader saw
the level modulo 16, so a stop near a multiple of 16 entries went unseen,
and frames read in the first cycles after the restart left with
``ddc_valid`` high. In 1.2 each lane's write side watches a beat from the
core through a two-flop synchronizer and raises a stall flag after five
equal samples, and the core counts the flag's rise as an overflow of that
lane. A FIFO error drops every frame in the correction path and aborts a
busy snapshot capture. A stop of 16 core cycles or more always ends
alignment, with EVENTS[0] and every lane's overflow bit, and the stream
comes back after a lane reset of all four lanes (new markers) or a core
reset (count alignment). A shorter stop either does the same or goes on
with every sample in order, later by the stop.

Patch
  ``eco/core_clk_stop.patch``. Make applies it after the 1.1 patch to a copy
  of 1.1's copy under ``build/eco/eco/src/`` and builds that in
  ``build/eco/eco/``. The bench's ``test=core_clk_stop`` stops core_clk for
  1 to 2,000 core cycles (each multiple of 32 cycles, one pointer range, up
  to 512 and 2 cycles either side) at eight phases against the forwarded
  clocks, with matched, spread and skewed lanes, followed by a lane or a
  core reset, plus stops in the marker search, in count alignment, around a
  core reset, with resets in the stop, and timed to land on a snapshot's
  last word: 4,211 cases. On 1.1's RTL 2,968 of them fail, and on 1.2's
  none (``make core-clk-stop-case``, in CI). Eleven of them run at the end
  of ``test=fifo``.

ECO
  Registers changed between 1.1 and 1.2: 199, 53 of them new (the beat, its
  live flag, the registered drop, the stall synchronizers on both sides and
  each lane's watch), the lane read side's pointers, alignment state and
  flags, the correction path's valid bits and output register, and the
  snapshot's capture control. The ECO stage is 1.1's, with what differs per
  release in ``flow/eco_releases.tcl``. It keeps every clock leaf of the
  lanes' 104 capture flops free of new loads, and repairs slew a second
  time on the first round's extracted wires. Against 1.1 it added 1,532
  cells, removed 484, resized and moved none, and sign-off counts 3,495 nets
  routed anew, against goals of at most 2,103 added, none moved and at most
  5,998 nets. The stage took 3.4 minutes. ``make eco-eco-capture-clocks``
  shows every capture flop, the cells of its clock path and the pins of
  their nets equal to 1.1's, and the wires of 6 of those 24 nets changed
  near pins (known weaknesses). The 34 hold buffers that the ECO added are
  all on func-mode hold paths (``make eco-eco-holds``), where 1.1's ECO
  added 385, 324 of them on shift-mode paths alone. The ECO netlist is
  proved equal to the netlist resynthesized from the patched RTL
  (``make eco-eco-equivalence-final``), and that netlist to the patched RTL
  (``make eco-eco-equivalence``), each a full proof.

Sign-off configuration
  ``signoff/tiadc_corrector_eco12.toml``, with the locked limits, a
  ``[frozen]`` table that starts from 1.1's routed DEF and keeps ports,
  pins, pin order, outline and placement (the 484 removed cells listed in
  ``signoff/tiadc_corrector_eco12.removed.toml``), goals from the patch's
  own count, the two new crossings with their schemes, and the lane resets
  into the new lane flops listed as ``other`` with their reason (known
  weaknesses).

Release run
  Run 13 built all three releases from a clean clone of 113fa5f into an
  empty build folder with ``make -j 4 signoff SIGNOFF_ARGS=--release
  THREADS=8`` in 115.2 minutes, and the 1.0 and 1.1 layouts are byte for
  byte run 12's::

      SIGNOFF PASS tiadc_corrector: 29 passed; not applicable: lock, frozen, antenna, levels, faults
      SIGNOFF PASS tiadc_corrector_eco: 30 passed; not applicable: lock, antenna, levels, faults
      SIGNOFF PASS tiadc_corrector_eco12: 30 passed; not applicable: lock, antenna, levels, faults

  The clone stood outside the work folder, where the locked limits are not
  at hand, so ``lock`` had nothing to compare there. Run from the work
  folder on the same commit it passed for all three configurations. The
  project's checks passed on all three layouts.

Hand-off views
  ``build/eco/eco/handoff/`` (``make eco-eco-handoff``), kept in
  ``views/1.2/``. The abstract and the pin order are byte for byte 1.1's.
  The new flops change the scan chains' lengths, and chains 0, 2 and 3 now
  invert a shifted bit (integration notes).

Make targets
  ``make eco-eco-sources``, ``make eco-eco-<target>``,
  ``make core-clk-stop-case``, ``make eco-eco-release-views``,
  ``make eco-eco-holds``, ``make eco-eco-capture-clocks``,
  ``make eco-eco-capture-clock-wires`` (fails, known weaknesses) and
  ``make eco-eco-cells-picture``.

Open in 1.2: the items of releases 1.0 and 1.1, and those that name release
1.2 in the list of known weaknesses below.

Release 1.1
-----------

Release 1.1 is commit 97ad9c1. It is release 1.0 changed by one patch after
sign-off, made as a functional ECO on 1.0's routed layout. A bus reset now
also resets the core side of the bus handshakes, so core_clk may stop and
restart at any time around a bus reset, and no core access takes another's
answer or effect. Release 1.0's interface asked for core_clk to run, or to
restart within two hclk cycles of the release of ``hresetn``, before the
first core access after a bus reset.

Patch
  ``eco/bus_reset.patch``. Make applies it to a copy of ``rtl/``, ``tb/``,
  ``constraints/`` and ``design.json`` under ``build/eco/src/`` and builds
  the copy in ``build/eco/``. The bench's ``test=bus_reset`` gains 120
  abandoned accesses with core_clk stopped and back 0 to 200 hclk cycles
  after the release, and 24 pulses on ``hresetn`` between hclk edges. On
  1.0's RTL 49 of the 120 fail, each a read of DELAY_3 that returns GAIN_1's
  value with OKAY, and on the patched RTL all pass (``make bus-reset-case``,
  in CI). A monitor bound into the patched RTL checks the same test from
  inside (``make bus-reset-monitor`` and its self-test, in CI).

ECO
  The ECO stage (``flow/eco.tcl``) starts from 1.0's routed database. It
  copies the fan-in cones of the 107 changed registers from the
  resynthesized patched netlist, removes what is left without loads, swaps
  the one new plain flop for a scan flop and stitches it into chain 7,
  places the new cells with every 1.0 cell locked, repairs only the new
  cells, routes the nets whose pins changed and fills. Against 1.0 it added
  755 cells, removed 700, resized and moved none, and sign-off counts 1,856
  nets routed anew, against goals of at most 901 added, none moved and at
  most 2,212 nets. The stage took 3.6 minutes. Registers changed between 1.0
  and 1.1: the new sampled bus reset (``hresetn_q``) and its synchronizer
  (``u_bus_rst_sync``), and in ``u_core_regs`` the request synchronizers
  and their seen flags, the access state, abandon and acknowledge flags, the
  settings acknowledge, the captured address, data and write flag, the
  settings copy, and the five effect registers (``corr_we``,
  ``capture_start``, ``clear_events_q``, ``snap_rd_req``, ``stats_rd_req``).
  The equivalence checker lists them: it compares the 1.0 netlist with the
  patched one register by register in one sweep that decides every point.
  The ECO netlist is proved equal to the resynthesized patched netlist by a
  full proof (``make eco-equivalence-final``), and that netlist to the
  patched RTL (``make eco-equivalence``).

Sign-off configuration
  ``signoff/tiadc_corrector_eco.toml``, with the locked limits, a
  ``[frozen]`` table that starts from 1.0's routed DEF and keeps ports,
  pins, pin order, outline and placement (the 700 removed cells are listed
  with their reason in ``signoff/tiadc_corrector_eco.removed.toml``), and
  goals from the patch's own count: no cell moved, at most 901 cells added
  and 2,212 nets routed anew.

Release run
  Run 12 built both releases from a clean clone of 97ad9c1 into an empty
  build folder with ``make -j 4 signoff SIGNOFF_ARGS=--release THREADS=8``
  in 86.2 minutes. The project's checks passed on both layouts::

      SIGNOFF PASS tiadc_corrector: 30 passed; not applicable: frozen, antenna, levels, faults
      SIGNOFF PASS tiadc_corrector_eco: 31 passed; not applicable: antenna, levels, faults

Hand-off views
  ``build/eco/handoff/`` (``make eco-handoff``), with the abstract, the
  models and the pin order kept in ``views/1.1/``. The abstract and the pin
  order are byte for byte release 1.0's. Chain 7 holds one flop more, so it
  no longer inverts a shifted bit (integration notes).

Make targets
  ``make eco-sources`` (the patched copy), ``make eco-<target>`` (a target
  of the ECO's build folder, for example ``eco-final``, ``eco-handoff``,
  ``eco-signoff-layout``), ``make bus-reset-case``,
  ``make bus-reset-monitor``, ``make eco-release-views`` (copies the ECO's
  views and its list of removed cells in), ``make eco-cells-picture``,
  ``make eco-holds`` (the hold buffers that the ECO added, by mode) and
  ``make eco-capture-clocks`` with its self-test.

Open in 1.1: the items of release 1.0, and those that name release 1.1 in
the list of known weaknesses below.

Release 1.0
-----------

Release 1.0 is commit d75eda3, the design of ``rtl/`` with its own layout.
The RTL was frozen at commit 32fe4ef with a core of 205.74 x 102.87 um and a
die of 210.06 x 105.03 um. One fix has gone in since (commit a937d80, the
totals' update against a clear), and the outline stays.

Release run
  Run 11 built it from a clean clone into an empty build folder at 8 threads
  under the release bars, under which nothing may be pending. The hand-off
  views that it rebuilt equal those in ``views/``::

      SIGNOFF PASS tiadc_corrector: 30 passed; not applicable: frozen, antenna, levels, faults

  To rebuild it alone, check out d75eda3, point ``build/`` at an empty
  folder and run ``make signoff SIGNOFF_ARGS=--release THREADS=8`` (44
  minutes with ``make -j 4`` in run 11). The views land in
  ``build/handoff/``, and ``make handoff`` builds them alone.

Closed
  Function, coverage and mutants, setup and hold in both modes at SS and FF,
  every limit in the table above, DRC, LVS, IR drop and routing, and the
  hand-off set (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDCs with a
  reason for each exception, pin order) with its checks. No row of
  ``signoff/pending`` or ``tb/pending`` concerns release 1.0.

Equivalence
  The RTL is proved equal to the synthesized netlist, and that netlist to
  the placed and to the routed one, each step a full proof of the
  equivalence checker (``make equivalence``, ``make equivalence-place``,
  ``make equivalence-final``). Sign-off's own ``equiv`` check proves the
  routed netlist against the synthesized one again. Its ``rtl`` check is
  not a full proof: in run 11 2,005 of its 32,649 compare points rested on
  64 random runs of 20,000 cycles, and the first step above covers them. The
  proofs leave out the scan path (held off, and checked by the scan shift
  simulation), the SRAMs' insides (compared at their pins), the reset
  sequence (registers are matched from any state) and the clock-domain
  crossings. The specification's verification section gives the details.

Make targets
  ``make synth``, ``make place``, ``make final``, ``make gds``,
  ``make handoff``, ``make check-handoff``, ``make release-views`` (copies
  new hand-off views into ``views/``), ``make targets``,
  ``make hold-breakdown``, ``make picture``, ``make final-picture``,
  ``make fir-sweep``, ``make layout`` (one build folder's layout and its
  checks), ``make signoff-layout`` (that layout's sign-off alone), and a
  self-test for each of the project's own checks (``latency-selftest``,
  ``xcheck-selftest``, ``scan-shift-selftest``, ``flow-selftest``,
  ``backend-selftest``, ``handoff-selftest``, ``bus-reset-monitor-selftest``).

Open in 1.0: the items that name release 1.0 or every release in the list of
known weaknesses below.

Known weaknesses and open items
-------------------------------

Each item names the releases it concerns and the run or review row that
found it. An item that a later release closed stands as one line.

Every release
~~~~~~~~~~~~~

* Timing, power and IR figures through the SRAMs are estimates, because the
  kit's SRAM views are typical-only abstracts (every release; run 09).
* Sign-off's ``rtl`` check left 2,005 of 32,649 compare points (run 11) to
  random cycles. The full proof of the same step by the equivalence checker
  covers them. No proof covers the scan path, the SRAMs' insides, the reset
  sequence or the crossings (every release; run 11).
* Two mutants survive in every release (sign-off ``mutants``, run 09). The
  lane read side's settle compare (``u_align.settle_q[2]``,
  ``tiadc_lane_align.sv:211``) takes the write pointer one cycle early,
  which only moves where lane 2 starts, a place that the interface leaves
  open. The fourth cycle is a settling margin that a zero-delay simulation
  cannot show. The totals' item counter (``tiadc_est_totals.sv:67``) only
  matters while a store runs, so the mutant is equivalent to the design, but
  the sign-off proof times out. From release 1.1 on a third survives (run
  12): the bus side's settle count after a bus reset
  (``tiadc_ahb_slave.sv:232``) waits two cycles instead of four, which the
  patch made equivalent, because the core side can no longer raise a late
  acknowledge after the reset (18 of 20 control mutants caught from 1.1 on).
  The arguments are in the specification's verification section.
* Uncovered branches: three of the estimator's state machine (a capture
  that ends without a snapshot, loss of alignment during the flush, and the
  default arm), the core address decode's default branch (the bus side never
  sends an unmapped address to the core) and the reset synchronizers' test
  bypass, which in 2.1 is a cell and no longer a branch (every release;
  run 09).
* The bench takes 18 to 26 s for its twelve runs, under the 40 s limit
  (every release; run 09).
* The Liberty models leave out exceptions written with ``-to`` or
  ``-through``, so the top must repeat the reset bounds (every release; run
  09, integration notes).
* Hold repair adds 3,730 buffers in 1.0 and 1.2 holds 3,581, most for the
  shift mode between the short lane and bus trees and the long core_clk
  tree and at the SRAM inputs at FF (runs 07 and 14). Releases 2.0 and 2.1
  hold 1,770 hold cells, 1,689 of them delay cells. The ends that they
  serve are the same kinds (run 15).
* The core_clk tree has 7 ps of its 80 ps skew budget left in releases 1.0
  and 1.1, and 3.5 ps in release 1.2, where the latest sink arrives 4.5 ps
  later than in 1.1 (319.1 ps against 314.6, run 13). The latest sinks are
  the read registers of the snapshot SRAMs behind their clock gates at the
  west edge. Many leaves of the tree carry 49 to 64 registers, as those do.
  Release 2.0's SLVT tree, which 2.1 keeps, has 63.6 ps of skew, 6.4 ps
  inside its own 70 ps target (run 15).
* ``make final-picture`` failed once in run 11 with the layout viewer
  exiting non-zero and no message, and passed in seven reruns.

Releases 1.0 and 1.1, closed later
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.0: with core_clk stopped during a core access and restarted
  more than two hclk cycles after a bus reset, the first core access after
  the reset could take the abandoned access's answer (the interface's
  restriction, shown in run 12). Closed by release 1.1.
* Releases 1.0 and 1.1: a core_clk stop while the forwarded clocks run could
  let overwritten or out-of-step frames leave with ``ddc_valid`` high (seen in
  the review of the 1.1 patch; 2,968 of the 4,211 cases of
  ``test=core_clk_stop`` fail on 1.1's RTL, run 13). Closed by release 1.2.

Releases 1.0 to 2.1, closed in 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``sdc:uncertainty/func`` of ``tiadc_corrector``, ``tiadc_corrector_eco``,
  ``tiadc_corrector_eco12``, ``tiadc_corrector_20`` and
  ``tiadc_corrector_21``: the functional SDC sets the uncertainty of the
  clock pins of the 992 FIFO storage flops (``u_lane*.storage_q*/CLK``) with
  ``-setup`` alone, against the rule that both ``-setup`` and ``-hold`` be
  given. Sign-off's timer then takes no hold uncertainty at those pins,
  where the specification's is 8 ps, so their hold checks were signed off
  8 ps easier. Timed again with 8 ps on the routed layouts of 2.0 and 2.1
  (run 27), the worst hold slack at those flops is +35.3 ps at FF in both,
  against +43.3 ps as signed off; 1.0 to 1.2 were not timed again. The
  router's timer applied the 8 ps there with either SDC (seen on 2.0's
  routed layout), so the hold repair did not depend on it. These releases are left as they were handed off. Closed in release
  2.2 by ``eco/hold_uncertainty.patch`` (+36.3 ps there, run 27).

From release 1.1 on
~~~~~~~~~~~~~~~~~~~

* After a bus reset that abandons a snapshot read during a capture, the
  first snapshot read can wait for both macros, up to 512 core cycles. At
  1228.8 MHz that stays inside the bus timeout by about one hclk cycle; at a
  slower core_clk that read would get ERROR (releases 1.1 to 2.1, whose bus
  side is 1.1's; review row P3).
* The bench cannot tell from the ports whether an abandoned write was
  carried out before core_clk stopped, so it accepts either value. The
  bus-reset monitor checks from inside that nothing of an abandoned access
  happens after the reset. The bench abandons no memory read and no access
  other than one to GAIN_1 with core_clk stopped (releases 1.1 to 2.1; run
  12).
* The layout tool's repair counted the net from ``hresetn_q`` towards the
  bus reset's synchronizer as open to coupling from switching neighbours (up
  to 0.73 of the supply on its estimate). No limit and no sign-off check
  judges crosstalk, and the net was not respaced or shielded (releases 1.1
  and 1.2, whose layout is 1.1's there; run 12).

From release 1.2 on
~~~~~~~~~~~~~~~~~~~

* A core_clk stop of fewer than 16 core cycles may go on with no error.
  Every sample then stays in order, but the FIFO holds the stop's extra
  entries, so the latency from the lane inputs to ``ddc_data`` grows by the
  stop until the next lane or core reset (at most 15 core cycles, inside the
  FIFO's range) (releases 1.2 to 2.1; review row Q4, run 13).
* In the bench's stops during count alignment (a stop that starts before
  the readers are ready after a core reset), the checker takes the lanes as
  disturbed only after a restart window, so a ``ddc_valid`` rise in that
  window needs no new marker or core reset. Every frame sent with
  ``ddc_valid`` high is still compared with the model (releases 1.2 to 2.1;
  run 13).
* A snapshot capture that the drop aborts keeps its drain of two cycles. A
  drain of four cycles made ``test=estimator`` fail and was not followed up
  (releases 1.2 to 2.1; run 13).
* Release 1.2: the ECO stage stitches its new scan flops into the chains
  without checking their clock edge against their neighbours' (review row
  Q6). In this layout none lies between two falling-edge flops, and the scan
  shift simulation of every chain passes (``make eco-eco-scan-shift``).
  Release 2.0 stitched its chains afresh.
* Release 1.2: the ECO copies the fan-in cones of the changed registers
  from the resynthesized netlist, so logic that feeds both changed and
  unchanged registers, such as the lanes' FIFO read multiplexers, stands
  twice: the old copy for 1.1's unchanged registers and a new one in the
  cones. It is part of the 1,055 cone cells, and no limit is at stake (run
  13).
* Release 1.2: ``make eco-eco-capture-clock-wires`` fails. The detailed
  router moved the wires of 6 of the 24 clock nets of the lanes' capture
  flops near pins, by short jogs and vias shifted along a pin, to make way
  for new wires, although the flops, their clock cells and the nets' pins
  are 1.1's (``make eco-eco-capture-clocks`` passes). Marking the nets
  dont_touch and routing them first in a trial gave the same layout. The
  lane spread, which these wires feed, moved by at most 0.4 ps per lane and
  corner (run 13).
* Release 1.2: the new lane flops hang on leaves of their lane's tree, some
  at a leaf's far end, so the latest insertion delay of the lane trees grew
  (fwd_clk3 98.7 ps at SS against 79.3 ps in 1.1). The lane spread of the
  capture flops, which are 1.1's, stays within 0.5 ps of 1.1's (run 13).
* Releases 1.2 and 2.0: the lane resets reached lane registers through a
  redundant raw-reset term of the bypass mux that synthesis built, so
  sign-off's crossing search followed it, and the configurations list those
  crossings as ``other`` with their reason: 36 new lane flops in 1.2, every
  lane register behind the synchronizer in 2.0 (1,096 crossings), which
  stands in ``signoff/pending`` as ``release-2.0:lane-reset-waiver`` (runs
  13 and 15). Closed by release 2.1 (runs 16 and 17).

From release 2.0 on
~~~~~~~~~~~~~~~~~~~

* The delay cells are about 2.7 times as sensitive to load as BUFx2, and
  the hold margins of run 07 were set with buffers. At their ends sign-off's
  extraction gave up to 5.4 ps less hold slack than the flow's in the first
  2.0 layout, inside the 10 ps margin on the global routes. The margins were
  not derived again (releases 2.0 and 2.1; review row V6).
* The shorter SLVT lane trees moved the lane capture flops' data minus clock
  by 10 to 17 ps, and the lane spread is 4.5 to 8.2 ps against 1.2's 3.1 to
  7.3 ps (limit 50 ps). The clock latencies that the top sees change with
  the trees, so the top must take 2.0's timing views (releases 2.0 and 2.1;
  run 15).
* Release 2.0: ``scripts/lane_spread.tcl`` followed only buffers from a
  lane pin to its capture flops, and the ECO stage did not free the delay
  cells (review row V7). Closed with release 2.1, each with a self-test.

Release 2.1
~~~~~~~~~~~

* A swap release's hold repair aims at the earlier layout's worst hold
  slack (3.7 ps in 2.0, flow extraction) instead of the stage's 10 ps, for
  the swap's own new paths too (review row W6). The new reset paths have at
  least 55.5 ps of hold at FF (run 17).
* Only the four lane synchronizers carry the kept cell in the layout. The
  core, bus and top-level lane synchronizers keep 2.0's AO32 and AO221
  gates, which pass no raw reset on (review row W2).
* Without the consensus term the bypass mux has a static hazard on
  test_mode: with the port and the second stage both released, a change of
  test_mode can pulse the lane reset for a gate delay. The lane uses that
  reset synchronously and the tester switches test_mode with the clocks
  stopped. This was argued, not simulated (run 16).
* The reset listing (``scripts/reset_reach.py``) is a project listing for
  finding the cells, and sign-off's ``crossings`` is the check (review row
  W3).
* The Liberty models of 2.1 are written again from the ECO layout's
  extraction and differ from 2.0's in small amounts, while the LEF and pin
  order are byte for byte 2.0's (run 17).

Functional review of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five faults that the functional review of 2.1 showed, each with a case in
``tests/cases/`` (``make review-case-<name>``, outside CI) and a row in
``signoff/pending``. None is fixed in 2.1. Each case fails on the sources
of 1.1, 1.2 (so 2.0) and 2.1, and X1, X2 and X5 also on 1.0's, where X3 and
X4 do not build.

* A lane reset 1 entry before to 1 entry after another lane's markers
  leaves the lanes unaligned until a further reset: the other lanes hold the
  old markers, overflow, and their flush passes the new markers (review row
  X1).
* A bus write of GAIN_0 during a block's processing does not discard the
  block, and by reading does not cancel a decision's steps (review row X2).
* A step size, shift or enable written while a decision runs changes that
  decision instead of the next one (releases 1.1 to 2.1 shown; review row
  X3).
* ``est_enable`` falling during a block's store keeps the block; the
  specification's "before it is stored" needs a ruling (releases 1.1 to 2.1
  shown; review row X4).
* A capture requested before the lanes align is dropped without a trace
  (review row X5).

All five are fixed in release 2.2 (``make review-cases-22``, in CI).

Release 2.2
~~~~~~~~~~~

* Its ten bench tests run apart from the sign-off bench (``make
  release-tests-22``, in CI) and are compiled only for those runs, because
  2.1's tests fill the bench's twelve runs, so coverage and mutants do not
  count them. Two of the three mutant survivors over all modules in run 24
  are killed only by them, and the third (lane 2's reader restarting one
  core cycle early) by no test (``signoff/pending``).
* A lane reset must last at least one forwarded period. A shorter pulse can
  leave a reader restarting from its write pointer of before the reset, and
  the lanes may then not realign until the next lane reset (review row Z1).
* The settings clock gate decides a take once a cycle, but a reset that
  falls within its latch's aperture can give a runt clock and a mixed
  settings copy until the next transfer (review row Z2). The paths behind
  the immediate clears are not timed by the flow, and were measured once at
  about 500 ps at most against 813.8 ps (row Z3).
* The sweeps of review rows Y1, Y2 and Y4 pass on 2.1 as well, and the
  step-size and dead-band writes of ``test=settings_decision`` do not tell
  2.1 from 2.2, whose difference there only review case X3 shows.
* The alignment's blanking after a lane reset leaves less than a core cycle
  of margin against an early marker at the worst lane skew, by the
  derivation in ``tiadc_lane_align`` (rows Y1, X1).
* No functional review of the released sources (``signoff/pending``).
