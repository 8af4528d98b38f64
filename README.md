# tiadc_corrector

`tiadc_corrector` is the mismatch correction engine of a four-way
time-interleaved 4.9152 GS/s RF-sampling converter, built in ASAP7. It captures
the converter's four DDR lanes on their forwarded 614.4 MHz clocks, aligns them
to the 1228.8 MHz core clock, corrects each lane's timing skew with a
third-order Farrow filter and its gain and offset with a trim, and sends four
corrected 16-bit samples per core cycle to the down-converter. A background
estimator measures the remaining mismatch from snapshots held in eight SRAMs
and steps the corrections. An AHB-Lite slave on a 300 MHz clock holds the
settings.

![Routed layout, release 2.0 (run 15)](doc/layout_final.png)

Release 2.1 (commit 86c12fa) is release 2.0's layout with four gates swapped
by an ECO: each lane reset synchronizer's test bypass mux is now a kept
library cell, so no raw lane reset reaches a register's data logic in
functional mode, and its sign-off needs no functional-mode exception for the
lane resets. Release 2.0 (commit 1856998) is release 1.2's design on a new layout behind
the same outline, pins and pin order: synthesized, scanned, placed, clocked
and routed afresh, with SLVT clock buffers and the platform's delay cells free
for hold repair. It holds 1,770 hold cells where 1.2 holds 3,581, and its
core_clk tree is 54 ps shorter with 13 ps less skew. Release 1.2 (commit
113fa5f) is release 1.1 with a second fix made as a functional ECO on the
routed 1.1 layout: each lane's write side watches core_clk, so a core_clk stop
while the lanes run ends alignment instead of sending overwritten or
out-of-step frames. Release 1.1 (commit 97ad9c1) is release 1.0 (commit
d75eda3) with the first: a bus reset also resets the core side of the bus
handshakes, so core_clk may stop and restart at any time around it. Run 15
built the first four releases from a clean clone into an empty build folder
with one `make signoff SIGNOFF_ARGS=--release`, and run 18 built all five
the same way. Each gives SIGNOFF PASS under the release bars at both corners
in both modes, and the project's own target checks pass on every layout.

## Targets

Each figure of releases 1.0 to 2.0 comes from run 15, the release build of
commit 1856998, which built the layouts of releases 1.0, 1.1 and 1.2 byte
for byte as run 13 did and then release 2.0's new layout. Release 2.1's come
from run 17, its development build and whole sign-off, and run 18, the
release build of commit 86c12fa, gave the same figures and the same four
earlier layouts byte for byte. The rows on hold
cells, power, the core_clk tree and routed cells are release 2.0's own
targets, set against 1.2's figures, and 2.1's against 2.0's; the last four
rows are release 2.1's own.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 2.0 | Release 2.1 | Made by |
|---|---|---|---|---|---|---|---|
| throughput | 4 samples per core cycle | 4 | 4 | 4 | 4 | 4 | bench run `test=workload` |
| latency, FIFO read to port | at most 18 core cycles | 16 (15 for the first half of an entry) | 16 (15) | 16 (15) | 16 (15) | 16 (15) | `make latency` |
| setup, every mode and corner | 0 ps or better | +33.3 ps worst (func, SS), TNS 0 | +33.1 ps worst (func, SS), TNS 0 | +33.0 ps worst (func, SS), TNS 0 | +29.1 ps worst (func, SS), TNS 0 | +29.1 ps worst (func, SS), TNS 0 | sign-off `slack` |
| hold, every mode and corner | 0 ps or better | +6.5 ps worst (func and shift, FF) | +8.9 ps worst (func and shift, FF) | +7.5 ps worst (func and shift, FF) | +3.8 ps worst (func and shift, FF) | +3.8 ps worst (func and shift, FF) | sign-off `slack` |
| lane spread | 50 ps per lane, SS and FF | 3.3 to 7.1 ps | 3.3 to 7.1 ps | 3.1 to 7.3 ps | 4.5 to 8.2 ps | 4.5 to 8.2 ps, each lane and corner equal to 2.0's | `make lane-spread` |
| core_clk tree | insertion 350 ps, skew 80 ps (SS) | 313.9 ps, 72.8 ps | 314.6 ps, 72.8 ps | 319.1 ps, 76.5 ps | 265.2 ps, 63.6 ps | 265.2 ps, 63.6 ps | `make clock-tree` |
| starting utilization | 56% | 55.70% | 1.0's start | 1.0's start | 55.93% | 2.0's start | `make check-floorplan` |
| die area | at most 22,063 um2 | 22,062.6 um2 (210.06 x 105.03 um) | the same | the same | the same | the same | sign-off `goals` |
| size | about 50,000 placed cells | 48,745 before the clock tree, 53,232 routed, `FIR_TAPS` = 6 | 53,287 routed | 54,335 routed | 51,745 routed | 51,745 routed | flow log, sign-off `size` |
| SLVT share | at most 35% of cells | 9.8% | 9.9% | 10.5% | 9.3% | 9.3% | `make slvt-share` |
| static IR drop | 3% per rail | 0.63% worst rail (estimate) | 0.63% worst rail (estimate) | 0.63% worst rail (estimate) | 0.81% worst rail (estimate) | 0.81% worst rail (estimate) | sign-off `ir` |
| routing layers | M1 to M7 | signal M2 to M7, grid to M7 | the same | the same | the same | the same | sign-off `routing` |
| scan | full scan, 8 chains | 10,429 flops, chains of 1,301 to 1,304, shift simulation passes | 10,430 flops, chains of 1,302 to 1,304, passes | 10,483 flops, chains of 1,302 to 1,324, passes | 10,483 flops, chains of 1,306 to 1,311, passes | 10,483 flops, chains of 1,306 to 1,311 (2.0's), passes | `make scan-shift` |
| coverage | 90% lines and branches | 99.3% of lines, 98.9% of branches | 99.3% of lines, 98.9% of branches | 99.4% of lines, 98.9% of branches | 99.4% of lines, 98.9% of branches | 99.4% of lines, 99.1% of branches | sign-off `coverage` |
| mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| bench time | 40 s for the 12 runs | 19.8 s | 22.1 s (the bus-reset test grew) | 20.2 s | 22.8 s | 20.2 s | sign-off `bench` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks passed, `lock` among them | SIGNOFF PASS with `--release`, 31 passed | SIGNOFF PASS with `--release`, 31 passed | SIGNOFF PASS with `--release`, 31 passed | SIGNOFF PASS with `--release`, 31 passed (run 18) | `make signoff` |
| hold cells | 2.0: at most 2,000 | 3,730 | 3,569 | 3,581 | 1,770 | 1,770 (2.1: at most 2.0's 1,770) | `make hold-breakdown`, `make eco-eco-new-hold-buffers` |
| power on the workload (TT) | 2.0: below 1.2's 90.45 mW | 89.71 mW | 89.74 mW | 90.45 mW | 89.43 mW | 89.4306 mW (2.1: at most 2.0's 89.4307 mW) | sign-off `power`, `goals` |
| core_clk skew and insertion (SS) | 2.0: at most 70 ps and 319.1 ps | 72.8, 313.9 ps | 72.8, 314.6 ps | 76.5, 319.1 ps | 63.6, 265.2 ps | 63.6, 265.2 ps (2.1: within 1 ps of 2.0's) | `make eco-eco-new-clock-tree` |
| routed cells | 2.0: below 1.2's 54,335 | 53,232 | 53,287 | 54,335 | 51,745 | 51,745 | sign-off `size`, `goals` |
| func-mode `other` crossing entries | 2.1: none (1.0's shift-mode entry stays) | none | none | one, lane resets into 36 flops | one, lane resets into every lane register (1,096 crossings) | none; crossings 14 of 14 items pass | sign-off `crossings` |
| ECO cells moved, added, removed | 2.1: 0, at most 24, at most 4 | -- | 0, 755, 700 | 0, 1,532, 484 | -- (new layout) | 0, 4, 4 | sign-off `frozen`, `goals` |
| ECO nets routed anew | 2.1: at most 112 | -- | 1,856 | 3,495 | -- | 16 | sign-off `frozen`, `goals` |
| capture clocks and their wires | 2.1: unchanged from 2.0 | -- | -- | flops and clock cells unchanged; wires of 6 of 24 nets moved | -- | 104 flops, 21 clock cells, 25 nets: 0 changed, wires too | `make eco-eco-new-eco-capture-clocks`, `capture-clock-wires` |

The SRAM figures (timing through the macros, their power and the IR drop)
rest on the kit's typical-only abstract views and are estimates. Run records
and the table of runs are in [runs/](runs/index.rst). Run 08 rebuilt the
earlier design of run 06 from an empty build folder and matched it to the last
digit.

## Releases

### Release 2.1

Release 2.1 is commit 86c12fa. It is release 2.0's routed layout with four
gates swapped by an ECO, so that no raw lane reset reaches a register's data
logic in functional mode and its sign-off configuration needs no func-mode
`other` crossing entry. It changes no function.

- The cause (run 16): synthesis made each lane reset synchronizer's test
  bypass mux an OA222 whose redundant third term reads the raw lane reset,
  and the lane's write side uses the synchronized reset in its data logic, so
  the reset reached the lane's 270 write-side registers through that term.
  `make eco-eco-new-reset-reach` lists the four cells, one per lane, and
  nothing else.
- The fix: a third patch, `eco/lane_reset_mux.patch`, applied by make after
  the two earlier ones to a copy of 2.0's sources, builds the mux of
  `tiadc_reset_sync` from one instantiated OA22x2 cell (`u_bypass_mux`)
  that synthesis keeps. With test_mode low its raw-reset input is held off.
  On a netlist synthesized from the patched sources, sign-off's crossings
  passed without the entry before any layout work.
- The ECO (`build/eco/eco/new/eco/`, `make eco-eco-new-eco-<target>`) swaps
  cells instead of copying register cones: `flow/eco_swaps.py` finds the gate
  of 2.0's routed netlist that computes each lane's kept cell's function
  (the OA222), and the ECO stage puts the kept cell in its place, on its
  nets. The six other synchronizers pass no raw reset on in 2.0 and keep
  2.0's gates, so a new layout of 2.1's sources would differ from the ECO's
  in those six places. Hold repair aims at 2.0's own worst hold slack, so no
  end that 2.0 accepted is padded again; no hold cell was added.
- Checks of the layout: the cell count, the clock trees, the capture flops
  with their clock cells and wires, the lane spread and the abstract equal
  2.0's; the reset listing finds no data end behind a raw reset in the
  routed netlist; full equivalence proofs of the synthesized netlist against
  the patched sources, of the routed netlist against it, and of 2.0's
  sources against 2.1's netlist (`make eco-eco-new-eco-equivalence-sources`).
- Sign-off configuration: `signoff/tiadc_corrector_21.toml`, with a
  `[frozen]` table on 2.0's routed DEF (ports, pins, pin order, outline,
  placement and clock trees), the four removed gates listed in
  `signoff/tiadc_corrector_21.removed.toml`, goals set from the swap plan,
  and 2.0's crossings without the func-mode lane reset entry.
- Hand-off set: `views/2.1/`. The LEF and pin order are byte for byte
  2.0's; the timing models are written again from the ECO layout.
- Run 18 built all five releases from a clean clone of 86c12fa into an empty
  build folder beside the locked limits with `make -j 4 signoff
  SIGNOFF_ARGS=--release THREADS=8` (208.5 minutes). Each gave
  SIGNOFF PASS, 2.1 with `SIGNOFF PASS tiadc_corrector_21: 31 passed; not applicable: antenna, levels, faults`,
  and the 1.0, 1.1, 1.2 and 2.0 layouts are byte for byte run 15's.

Open in 2.1: the items of 2.0 below that concern the layout, and those
marked release 2.1 among the known weaknesses.

### Release 2.0

Release 2.0 is commit 1856998. It is release 1.2's design, the patched
sources that make writes under `build/eco/eco/src/`, laid out anew in
`build/eco/eco/new/` by the 1.0 flow with the settings of
`flow/settings_2.0.tcl`. It changes no function, and the abstract LEF and the
pin order are byte for byte 1.2's, so the chip top sees the same block. Run 14
measured 1.2 first: 3,581 hold buffers, 41% at SRAM inputs at FF and 41% on
shift-mode paths from the short lane and bus trees into the long core_clk
tree, and 90.45 mW on the workload, of which the hold buffers draw 0.43 mW.

- What changed, each measured at the clock tree stage of 1.0's placement
  before the layout (run 15): hold repair may use the delay cells HB1 to HB4
  (RVT), which give an end its delay in fewer cells (1,434 cells at the tree
  against 3,476), and every clock tree is built of SLVT buffers, which
  shortens the core_clk tree by 48 ps and its skew by 5 ps. The SRAM clocks
  hung one level earlier and a delayed hclk tree were measured and dropped.
- Synthesis, scan stitching, placement, the trees and routing are otherwise
  1.0's. Scan stitching now ends no tree's part of a chain on a
  synchronizer's first stage (review row V2), which leaves 1.0's chains as
  they were. The chains are stitched afresh: 1,306 to 1,311 flops, and
  their inversions differ from 1.2's (integration notes).
- The plan to keep each reset synchronizer's test bypass mux apart in
  synthesis failed: in every attempt the lane synchronizers' mux kept a
  redundant term of the raw lane reset (run 15). The func-mode `other` entry
  for the lane resets therefore stays and covers every lane register behind
  the synchronizer, not only 1.2's 36 watch flops. It stands in
  `signoff/pending` as a missed target.
- `make eco-eco-new-<target>` runs a target of 2.0's build folder, and
  `make signoff` builds 2.0's layout beside 1.0's and signs it off after 1.2.
  2.0's layout checks also compare its abstract and pin order with 1.2's
  (`make eco-eco-new-abstract-equal`) and bound its hold cells at 2,000
  (`make eco-eco-new-hold-buffers`).
- Sign-off configuration: `signoff/tiadc_corrector_20.toml`, with the same
  locked limits, a `[frozen]` table on 1.2's routed DEF (ports, pins, pin
  order and outline), goals below 1.2's power and placed cells, and 1.2's
  crossings.
- Hand-off set: `build/eco/eco/new/handoff/` (`make eco-eco-new-handoff`),
  kept in `views/2.0/`. The timing views change with the shorter trees, so the
  top must take 2.0's models and insertion delays (integration notes).
- Run 15 built all four releases from a clean clone of 1856998 into an empty
  build folder beside the locked limits with `make -j 4 signoff
  SIGNOFF_ARGS=--release THREADS=8` (156.3 minutes) and gave
  `SIGNOFF PASS tiadc_corrector: 30 passed; not applicable: frozen, antenna, levels, faults`, `SIGNOFF PASS tiadc_corrector_eco: 31 passed; not applicable: antenna, levels, faults`, `SIGNOFF PASS tiadc_corrector_eco12: 31 passed; not applicable: antenna, levels, faults` and `SIGNOFF PASS tiadc_corrector_20: 31 passed; not applicable: antenna, levels, faults`. The 1.0, 1.1 and 1.2 layouts are byte for byte run 13's.

Open in 2.0: the items of the earlier releases below that concern the
design, and the items marked release 2.0 among the known weaknesses.

### Release 1.2

Release 1.2 is commit 113fa5f. It is release 1.1 changed by a second patch
after sign-off, made as a functional ECO on 1.1's routed layout. In 1.1 a
core_clk stop while the forwarded clocks run let the lane writers overwrite
FIFO entries that the reader had not read. After the restart the reader saw
the level modulo 16, so a stop near a multiple of 16 entries went unseen, and
frames read in the first cycles after the restart left with `ddc_valid` high.
In 1.2 each lane's write side watches a beat from the core through a two-flop
synchronizer and raises a stall flag after five equal samples, and the core
counts the flag's rise as an overflow of that lane. A FIFO error drops every
frame in the correction path and aborts a busy snapshot capture. A stop of 16
core cycles or more always ends alignment, with EVENTS[0] and every lane's
overflow bit, and the stream comes back after a lane reset of all four lanes
(new markers) or a core reset (count alignment). A shorter stop either does
the same or goes on with every sample in order, later by the stop.

- The patch is `eco/core_clk_stop.patch`. Make applies it after the 1.1 patch
  to a copy of 1.1's copy under `build/eco/eco/src/` and builds that in
  `build/eco/eco/`, so `rtl/`, `tb/` and the 1.1 patch stay as they are and
  make still builds and signs off 1.0 and 1.1.
- The bench's `test=core_clk_stop` stops core_clk for 1 to 2,000 core cycles
  (each multiple of 32 cycles, one pointer range, up to 512 and 2 cycles
  either side) at eight phases against the forwarded clocks, with matched,
  spread and skewed lanes, followed by a lane or a core reset, plus stops in
  the marker search, in count alignment, around a core reset, with resets in
  the stop, and timed to land on a snapshot's last word: 4,211 cases. On
  1.1's RTL 2,968 of them fail; on 1.2's none (`make core-clk-stop-case`,
  in CI). Eleven of them run at the end of `test=fifo`.
- Registers changed between 1.1 and 1.2: 199, 53 of them new (the beat, its
  live flag, the registered drop, the stall synchronizers on both sides and
  each lane's watch), the lane read side's pointers, alignment state and
  flags, the correction path's valid bits and output register, and the
  snapshot's capture control. The ECO stage is 1.1's, with what differs per
  release in `flow/eco_releases.tcl`: it keeps every clock leaf of the lanes'
  104 capture flops free of new loads, and repairs slew a second time on the
  first round's extracted wires. Against 1.1 it added 1,532 cells, removed
  484, resized and moved none, and sign-off counts 3,495 nets routed
  anew, against goals of at most 2,103 added, none moved and at most 5,998
  nets. The stage took 3.4 minutes. `make eco-eco-capture-clocks` shows
  every capture flop, the cells of its clock path and the pins of their nets
  equal to 1.1's; the wires of 6 of those 24 nets changed near pins
  (known weaknesses). The 34 hold buffers that the ECO added are all on
  func-mode hold paths (`make eco-eco-holds`); 1.1's ECO added 385, 324 of
  them on shift-mode paths alone.
- The ECO netlist is proved equal to the netlist resynthesized from the
  patched RTL (`make eco-eco-equivalence-final`), and that netlist to the
  patched RTL (`make eco-eco-equivalence`), each a full proof.
- Sign-off configuration: `signoff/tiadc_corrector_eco12.toml`, with the same
  locked limits, a `[frozen]` table on 1.1's routed DEF (ports, pins, pin
  order, outline and placement kept; the 484 removed cells listed in
  `signoff/tiadc_corrector_eco12.removed.toml`), goals from the patch's own
  count, the two new crossings with their schemes, and the lane resets into
  the new lane flops listed as `other` with their reason (known weaknesses).
- Hand-off set: `build/eco/eco/handoff/` (`make eco-eco-handoff`), kept in
  `views/1.2/`. The abstract and the pin order are byte for byte 1.1's. The
  new flops change the scan chains' lengths, and chains 0, 2 and 3 now invert a
  shifted bit (integration notes).
- Run 13 built all three releases from a clean clone of 113fa5f into an empty
  build folder with `make -j 4 signoff SIGNOFF_ARGS=--release THREADS=8`
  (115.2 minutes) and gave `SIGNOFF PASS tiadc_corrector: 29 passed; not
  applicable: lock, frozen, antenna, levels, faults`, `SIGNOFF PASS
  tiadc_corrector_eco: 30 passed; not applicable: lock, antenna, levels,
  faults` and `SIGNOFF PASS tiadc_corrector_eco12: 30 passed; not
  applicable: lock, antenna, levels, faults`. The clone stood outside the
  work folder, where the locked limits are not at hand, so `lock` had nothing
  to compare there; run from the work folder on the same commit it passed for
  all three configurations. The project's checks passed on all three layouts,
  and the 1.0 and 1.1 layouts are byte for byte run 12's.

Open in 1.2: the items of releases 1.0 and 1.1 below, and the items marked
release 1.2 among the known weaknesses.

### Release 1.1

Release 1.1 is commit 97ad9c1. It is release 1.0 changed by one patch after
sign-off, made as a functional ECO on 1.0's routed layout: a bus reset now
also resets the core side of the bus handshakes, so core_clk may stop and
restart at any time around a bus reset, and no core access takes another's
answer or effect. Release 1.0's interface asked for core_clk to run, or to
restart within two hclk cycles of the release of `hresetn`, before the first
core access after a bus reset.

- The patch is `eco/bus_reset.patch`. Make applies it to a copy of `rtl/`,
  `tb/`, `constraints/` and `design.json` under `build/eco/src/` and builds
  the copy in `build/eco/`, so `rtl/` and `tb/` stay 1.0's and make still
  builds and signs off 1.0.
- The bench's `test=bus_reset` gains 120 abandoned accesses with core_clk
  stopped and back 0 to 200 hclk cycles after the release, and 24 pulses on
  `hresetn` between hclk edges. On 1.0's RTL 49 of the 120 fail, each a read
  of DELAY_3 that returns GAIN_1's value with OKAY; on the patched RTL all
  pass (`make bus-reset-case`, in CI). A monitor bound into the patched RTL
  checks the same test from inside (`make bus-reset-monitor` and its
  self-test, in CI).
- The ECO stage (`flow/eco.tcl`) starts from 1.0's routed database: it copies
  the fan-in cones of the 107 changed registers from the resynthesized patched
  netlist, removes what is left without loads, swaps the one new plain flop
  for a scan flop and stitches it into chain 7, places the new cells with every
  1.0 cell locked, repairs only the new cells, routes the nets whose pins
  changed and fills. Against 1.0 it added 755 cells, removed 700, resized
  and moved none, and sign-off counts 1,856 nets routed anew, against goals
  of at most 901 added, none moved and at most 2,212 nets. The stage took
  3.6 minutes.
- Registers changed between 1.0 and 1.1: the new sampled bus reset
  (`hresetn_q`) and its synchronizer (`u_bus_rst_sync`), and in
  `u_core_regs` the request synchronizers and their seen flags, the access
  state, abandon and acknowledge flags, the settings acknowledge, the captured
  address, data and write flag, the settings copy, and the five effect
  registers (`corr_we`, `capture_start`, `clear_events_q`, `snap_rd_req`,
  `stats_rd_req`). The equivalence checker lists them: it compares the 1.0
  netlist with the patched one register by register in one sweep that
  decides every point. The ECO netlist is proved equal to the resynthesized
  patched netlist by a full proof (`make eco-equivalence-final`), and that
  netlist to the patched RTL (`make eco-equivalence`).
- Sign-off configuration: `signoff/tiadc_corrector_eco.toml`, with the same
  locked limits, a `[frozen]` table on 1.0's routed DEF (ports, pins, pin
  order, outline and placement kept; the 700 removed cells are listed with
  their reason in `signoff/tiadc_corrector_eco.removed.toml`), and goals from
  the patch's own count: no cell moved, at most 901 cells added and 2,212
  nets routed anew.
- Hand-off set: `build/eco/handoff/` (`make eco-handoff`), with the abstract,
  the models and the pin order kept in `views/1.1/`. The abstract and the pin
  order are byte for byte release 1.0's. Chain 7 holds one flop more, so it
  no longer inverts a shifted bit (integration notes).
- Run 12 built both releases from a clean clone of 97ad9c1 into an empty
  build folder with `make -j 4 signoff SIGNOFF_ARGS=--release THREADS=8`
  (86.2 minutes) and gave `SIGNOFF PASS tiadc_corrector: 30 passed; not
  applicable: frozen, antenna, levels, faults` and `SIGNOFF PASS
  tiadc_corrector_eco: 31 passed; not applicable: antenna, levels, faults`.
  The project's checks passed on both layouts.

Open in 1.1: the items of release 1.0 below, and the items marked release
1.1 among the known weaknesses.

To rebuild a release, check out its commit, point `build/` at an empty folder
and run `make -j 4 signoff SIGNOFF_ARGS=--release THREADS=8`. At 97ad9c1 that
builds and signs off 1.0 and then 1.1, at 113fa5f 1.0, 1.1 and 1.2, and at
1856998 all four, 2.0's layout built beside 1.0's.
`make eco-<target>` runs one target of 1.1's build folder (for example
`eco-final`, `eco-handoff`, `eco-signoff-layout`), and `make eco-eco-<target>`
one of 1.2's, and `make eco-eco-new-<target>` one of 2.0's.

### Release 1.0

Release 1.0 is commit d75eda3. Run 11 built it from a clean clone into an
empty build folder at 8 threads and gave
`SIGNOFF PASS tiadc_corrector: 30 passed; not applicable: frozen, antenna,
levels, faults` with the release bars, under which nothing may be pending.
The hand-off views that it rebuilt equal those in `views/`.

Closed: function, coverage and mutants; setup and hold in both modes at SS and
FF; every limit in the targets table; DRC, LVS, IR drop and routing; the
hand-off set (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDCs with a reason
for each exception, pin order) with its checks. No row of `signoff/pending`
or `tb/pending` concerns release 1.0; the one row of `signoff/pending` is
release 2.0's missed target, under a key of the project's own.

Open, each with its reason:

- Timing, power and IR figures through the SRAMs are estimates, because the
  kit's SRAM views are typical-only abstracts.
- Sign-off's `rtl` check left 2,005 of 32,649 compare points (run 11) to
  random cycles. The full proof of the same step by the equivalence checker
  covers them. No proof covers the scan path, the SRAMs' insides, the reset
  sequence or the crossings (see Equivalence).
- Two mutants survive, with the arguments given below.
- The known weaknesses below stay as they are in this release.

To rebuild it alone, check out d75eda3, point `build/` at an empty folder and
run `make signoff SIGNOFF_ARGS=--release THREADS=8` (44 minutes with
`make -j 4` in run 11). The views land in `build/handoff/`; `make handoff`
builds them alone.

## Equivalence

The RTL is proved equal to the synthesized netlist, and that netlist to the
placed and to the routed one, each step a full proof of the equivalence
checker (`make equivalence`, `make equivalence-place`,
`make equivalence-final`). Sign-off's own `equiv` check proves the routed
netlist against the synthesized one again. Its `rtl` check is not a full
proof: in run 11 (release 1.0) 2,005 of its 32,649 compare points rested on 64
random runs of 20,000 cycles, and the first step above covers them. The proofs leave out the scan
path (held off, and checked by the scan shift simulation), the SRAMs'
insides (compared at their pins), the reset sequence (registers are matched
from any state) and the clock-domain crossings. The specification's
verification section gives the details. For release 2.0, `make
eco-eco-new-equivalence` proves its synthesized netlist against 1.2's patched
RTL and `make eco-eco-new-equivalence-final` its routed netlist against the
synthesized one, both full proofs in run 15.

## Known weaknesses and open items

- Two mutants survive. The lane read side's settle compare
  (`u_align.settle_q[2]`, `tiadc_lane_align.sv:211`) takes the write pointer
  one cycle early, which only moves where lane 2 starts, a place that the
  interface leaves open; the fourth cycle is a settling margin that a
  zero-delay simulation cannot show. The totals' item counter
  (`tiadc_est_totals.sv:67`) only matters while a store runs, so the mutant is
  equivalent to the design, but the sign-off proof times out. In releases
  1.1 and 1.2 a third survives: the bus side's settle count after a bus reset
  (`tiadc_ahb_slave.sv:232`) waits two cycles instead of four, which the
  patch made equivalent, because the core side can no longer raise a late
  acknowledge after the reset (18 of 20 control mutants caught in 1.1 and
  1.2). The
  arguments are in the specification's verification section.
- Release 1.0 only: if core_clk is stopped during a core access and restarts
  more than two hclk cycles after a bus reset, the first core access after
  the reset can take the abandoned access's answer. Its interface asks for
  core_clk to run, or to restart within two hclk cycles, before that access.
  Release 1.1 fixes this.
- Release 1.1: after a bus reset that abandons a snapshot read during a
  capture, the first snapshot read can wait for both macros, up to 512 core
  cycles. At 1228.8 MHz that stays inside the bus timeout by about one hclk
  cycle; at a slower core_clk that read would get ERROR (review finding P3).
- Release 1.1: the bench cannot tell from the ports whether an abandoned write
  was carried out before core_clk stopped, so it accepts either value; the
  bus-reset monitor checks from inside that nothing of an abandoned access
  happens after the reset. The bench abandons no memory read and no access
  other than one to GAIN_1 with core_clk stopped.
- Releases 1.0 and 1.1: a core_clk stop while the forwarded clocks run can
  let overwritten or out-of-step frames leave with `ddc_valid` high (seen in
  the review of the 1.1 patch; 2,968 of the 4,211 cases of
  `test=core_clk_stop` fail on 1.1's RTL). Release 1.2 fixes this.
- Release 1.2: a core_clk stop of fewer than 16 core cycles may go on with
  no error. Every sample then stays in order, but the FIFO holds the stop's
  extra entries, so the latency from the lane inputs to `ddc_data` grows by
  the stop until the next lane or core reset (at most 15 core cycles, inside
  the FIFO's range).
- Release 1.2: in the bench's stops during count alignment (a stop that
  starts before the readers are ready after a core reset), the checker takes
  the lanes as disturbed only after a restart window, so a `ddc_valid` rise
  in that window needs no new marker or core reset. Every frame sent with
  `ddc_valid` high is still compared with the model.
- Release 1.2: the ECO copies each lane's reset bypass mux from the
  resynthesized netlist into the new watch flops' data logic, where synthesis
  merged it into gates that also read the raw lane reset in a redundant term.
  Sign-off's crossing search follows that term, so the lane resets' crossings
  into the 36 new lane flops stand in the sign-off configuration as scheme
  `other`, listed with their reason and not verified by it: with test_mode
  low the term cannot change the flops' next state (the equivalence proofs
  hold the netlist to the RTL), and the raw reset changes only together with
  the asynchronous clear of the synchronizer that the mux passes. Release
  2.0 tried to keep the mux apart in synthesis and could not: a fresh
  synthesis of 1.2's RTL puts the same term in each lane synchronizer's own
  mux, so in 2.0 the entry covers every lane register behind it (1,096
  crossings). This stands in `signoff/pending` as
  `release-2.0:lane-reset-waiver` (run 15). Release 2.1 swaps the four
  cells for kept OA22 cells and signs off without the entry (runs 16 and 17).
- Release 1.2: the ECO stage stitches its new scan flops into the chains
  without checking their clock edge against their neighbours' (review finding
  Q6). In this layout none lies between two falling-edge flops, and the scan
  shift simulation of every chain passes (`make eco-eco-scan-shift`).
- Release 1.2: a snapshot capture that the drop aborts keeps its drain of two
  cycles. A drain of four cycles made `test=estimator` fail and was not
  followed up.
- Release 1.2: the ECO copies the fan-in cones of the changed registers from
  the resynthesized netlist, so logic that feeds both changed and unchanged
  registers, such as the lanes' FIFO read multiplexers, stands twice: the old
  copy for 1.1's unchanged registers and a new one in the cones. It is part
  of the 1,055 cone cells; no limit is at stake.
- Release 1.2: `make eco-eco-capture-clock-wires` fails. The detailed router
  moved the wires of 6 of the 24 clock nets of the lanes' capture flops near
  pins, by short jogs and vias shifted along a pin, to make way for new
  wires, although the flops, their clock cells and the nets' pins are 1.1's
  (`make eco-eco-capture-clocks` passes). Marking the nets dont_touch and
  routing them first in a trial gave the same layout. The lane spread, which
  these wires feed, moved by at most 0.4 ps per lane and corner (run 13
  record).
- Release 1.2: the new lane flops hang on leaves of their lane's tree, some
  at a leaf's far end, so the latest insertion delay of the lane trees grew
  (fwd_clk3 98.7 ps at SS against 79.3 ps in 1.1). The lane spread of
  the capture flops, which are 1.1's, stays within 0.5 ps of 1.1's.
- Release 1.1: the layout tool's repair counted the net from `hresetn_q`
  towards the bus reset's synchronizer as open to coupling from switching
  neighbours (up to 0.73 of the supply on its estimate). No limit and no
  sign-off check judges crosstalk, and the net was not respaced or shielded
  (run 12 record).
- Uncovered branches: three of the estimator's state machine (a capture that
  ends without a snapshot, loss of alignment during the flush, and the
  default arm), the core address decode's default branch (the bus side never
  sends an unmapped address to the core) and the reset synchronizers' test
  bypass.
- The bench takes 18 to 26 s for its twelve runs, under the 40 s limit.
- The core_clk tree has 7 ps of its 80 ps skew budget left in releases 1.0
  and 1.1, and 3.5 ps in release 1.2, where the latest sink arrives 4.5 ps
  later than in 1.1 (319.1 ps against 314.6). The latest sinks are the read
  registers of the snapshot SRAMs behind their clock gates at the west edge;
  many leaves of the tree carry 49 to 64 registers, as those do. Release
  2.0's SLVT tree has 63.6 ps of skew, 6.4 ps inside its own 70 ps target.
- Hold repair adds 3,730 buffers in 1.0 and 1.2 holds 3,581, most for the
  shift mode between the short lane and bus trees and the long core_clk tree
  and at the SRAM inputs at FF (runs 07 and 14). Release 2.0 holds 1,770 hold
  cells, 1,689 of them delay cells; the ends that they serve are the same
  kinds.
- Release 2.0: the delay cells are about 2.7 times as sensitive to load as
  BUFx2, and the hold margins of run 07 were set with buffers. At their ends
  sign-off's extraction gave up to 5.4 ps less hold slack than the flow's in
  the first 2.0 layout, inside the 10 ps margin on the global routes. The
  margins were not derived again (review row V6).
- Release 2.0: the shorter SLVT lane trees moved the lane capture flops'
  data minus clock by 10 to 17 ps, and the lane spread is 4.5 to 8.2 ps
  against 1.2's 3.1 to 7.3 ps (limit 50 ps). The clock latencies that the
  top sees change with the trees, so the top must take 2.0's timing views.
- Release 2.0: `scripts/lane_spread.tcl` followed only buffers from a lane
  pin to its capture flops, and the ECO stage did not free the delay cells
  (review row V7). Both are fixed with release 2.1, each with a self-test.
  On a delay cell or an inverter pair before a capture flop the earlier lane
  spread script stopped on an empty pin; it never passed such a layout.
- Release 2.1: a swap release's hold repair aims at the earlier layout's
  worst hold slack (3.7 ps in 2.0, flow extraction) instead of the stage's
  10 ps, for the swap's own new paths too (review row W6). The new reset
  paths have at least 55.5 ps of hold at FF (run 17).
- Release 2.1: only the four lane synchronizers carry the kept cell in the
  layout; the core, bus and top-level lane synchronizers keep 2.0's AO32 and
  AO221 gates, which pass no raw reset on (review row W2).
- Release 2.1: without the consensus term the bypass mux has a static
  hazard on test_mode: with the port and the second stage both released, a
  change of test_mode can pulse the lane reset for a gate delay. The lane
  uses that reset synchronously and the tester switches test_mode with the
  clocks stopped. This was argued, not simulated.
- Release 2.1: the reset listing (`scripts/reset_reach.py`) is a project
  listing for finding the cells; sign-off's `crossings` is the check.
- The Liberty models leave out exceptions written with `-to` or `-through`,
  so the top must repeat the reset bounds (integration notes).
- `make final-picture` failed once in run 11 with the layout viewer exiting
  non-zero and no message, and passed in seven reruns.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and
  verification.
- `doc/interface.rst`: ports, registers and every collision's outcome.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: clocks, resets, exceptions, scan, power, the pin
  order and the hand-off set.

The RTL was frozen at commit 32fe4ef with a core of 205.74 x 102.87 um and a
die of 210.06 x 105.03 um. One fix has gone in since (commit a937d80, the
totals' update against a clear), and the outline stays.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the
sign-off checks of release 1.0 that need only the sources (`lock`, `design`,
`bench`, `mutants`, `coverage`), and the latency and four-state simulations
with their self-tests. It then builds release 2.0, the newest design, through
placement: the twice patched sources, synthesis and its equivalence with the
RTL, placement with its integrity checks, the floorplan and scan target check,
equivalence of the placed netlist with the synthesized one, the early
sign-off of the placed design, and the sign-off checks `lock`, `design` and
`bench` of 2.0's configuration, and then makes release 2.1's thrice patched
sources and runs `lock`, `design` and `bench` of 2.1's configuration. For release 1.1 it runs the bus-reset case on
1.0's and 1.1's RTL and the bus-reset monitor with its self-test, and for
release 1.2 the core_clk stop case on 1.1's RTL, where it must fail, and on
1.2's, where it must pass. To keep CI near 20 minutes, release 1.0's
placement, equivalence of its placed netlist and its early sign-off moved from
CI to `make signoff`, as did the source checks of 1.1 and 1.2, which cover the
same design as 2.0's. On a clean clone at 8 threads, with an empty HOME and
the distribution's Python, all 21 steps passed in 22.0 minutes at commit
8bc7d50, with a whole development sign-off of 2.1 running beside it (run 17).

`make signoff` rebuilds the routed design and the hand-off views, runs the
project's target checks (lane spread, clock tree, SLVT share, utilization,
floorplan, latency, four-state, equivalence of the routed netlist, scan shift
on the final netlist) and then the whole sign-off, first for release 1.0 and
then, in `build/eco/`, for the ECO of release 1.1, in `build/eco/eco/`, for
that of release 1.2, in `build/eco/eco/new/`, for release 2.0, whose
layout it builds beside 1.0's, and in `build/eco/eco/new/eco/` for the ECO of
release 2.1 (208.5 minutes from an empty build folder at 8 threads with
`make -j 4`, run 18). 2.1's synthesis, ECO, reset listing
and sign-off run there and not in CI. `make layout` builds
one build folder's layout and runs its checks, and `make signoff-layout`
signs it off alone. Other targets: `make synth`, `make place`, `make final`,
`make gds`, `make handoff`, `make check-handoff`, `make release-views` (copies
new hand-off views into `views/`), `make targets`, `make hold-breakdown`,
`make picture`, `make final-picture`, `make fir-sweep`, and a self-test for each own check (`latency-selftest`, `xcheck-selftest`,
`scan-shift-selftest`, `flow-selftest`, `backend-selftest`,
`handoff-selftest`, `bus-reset-monitor-selftest`). For release 1.1:
`make eco-sources` (the patched copy), `make eco-<target>` (a target of the
ECO's build folder), `make bus-reset-case`, `make bus-reset-monitor`,
`make eco-release-views` (copies the ECO's views and its list of removed
cells in), `make eco-cells-picture`, `make eco-holds` (the hold buffers that
the ECO added, by mode) and `make eco-capture-clocks` with its self-test. For
release 1.2: `make eco-eco-sources`, `make eco-eco-<target>`,
`make core-clk-stop-case`, `make eco-eco-release-views`,
`make eco-eco-holds`, `make eco-eco-capture-clocks`,
`make eco-eco-capture-clock-wires` (fails: known weaknesses) and
`make eco-eco-cells-picture`. For release 2.0: `make eco-eco-new-<target>`
(a target of its build folder), `make eco-eco-new-release-views`,
`make eco-eco-new-abstract-equal` and `make eco-eco-new-hold-buffers`; `make
hold-breakdown` and `make power-breakdown` in any build folder take the hold
cells and the power on the workload apart (run 14). For release 2.1:
`make eco-eco-new-eco-<target>` (a target of its build folder),
`make eco-eco-new-eco-release-views`, `make eco-eco-new-eco-cones` (the swap
plan), `make eco-eco-new-eco-holds` with `holds-selftest`,
`make eco-eco-new-eco-lane-spread-selftest`,
`make eco-eco-new-eco-equivalence-sources`, and `make reset-reach` and
`make reset-reach-final` in any build folder (the cells at which a raw reset
meets data logic).

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and Python 3 with NumPy
and pytest. Build results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | reference model, coefficient fit, settling study, vector generator |
| `tests/` | latency, four-state, scan shift and bus-reset monitor simulations; `tests/cases/` holds generated vectors |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts by stage, their settings, and those of release 2.0 in `settings_2.0.tcl` |
| `scripts/` | target checks and the CI driver |
| `tools/` | everything that names a tool: synthesis script, make recipes, versions |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | released hand-off views: abstract LEF, Liberty models at SS and FF, pin order; `views/1.1/`, `views/1.2/`, `views/2.0/` and `views/2.1/` those of the later releases |
| `eco/` | the patches of releases 1.1, 1.2 and 2.1, applied by make in turn to copies of the sources |
| `runs/` | table of runs and run records |
