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

![Routed layout, release 1.1 (run 12)](doc/layout_final.png)

Release 1.1 (commit 97ad9c1) is release 1.0 (commit d75eda3) with one fix
made after sign-off as a functional ECO on the routed 1.0 layout: a bus reset
now also resets the core side of the bus handshakes, so core_clk may stop and
restart at any time around it. Run 12 built both releases from a clean clone
into an empty build folder with one `make signoff SIGNOFF_ARGS=--release`,
and both give SIGNOFF PASS under the release bars at both corners in both
modes. The project's own target checks pass on both layouts.

## Targets

Each figure comes from run 12, the release build of commit 97ad9c1, which
built release 1.0's layout byte for byte as run 11 did and then the ECO of
release 1.1.

| Target | Limit | Release 1.0 | Release 1.1 | Made by |
|---|---|---|---|---|
| throughput | 4 samples per core cycle | 4 | 4 | bench run `test=workload` |
| latency, FIFO read to port | at most 18 core cycles | 16 (15 for the first half of an entry) | 16 (15) | `make latency` |
| setup, every mode and corner | 0 ps or better | +33.3 ps worst (func, SS), TNS 0 | +33.1 ps worst (func, SS), TNS 0 | sign-off `slack` |
| hold, every mode and corner | 0 ps or better | +6.5 ps worst (func and shift, FF) | +8.9 ps worst (func and shift, FF) | sign-off `slack` |
| lane spread | 50 ps per lane, SS and FF | 3.3 to 7.1 ps | 3.3 to 7.1 ps | `make lane-spread` |
| core_clk tree | insertion 350 ps, skew 80 ps (SS) | 313.9 ps, 72.8 ps | 314.6 ps, 72.8 ps | `make clock-tree` |
| starting utilization | 56% | 55.70% | 1.0's start | `make check-floorplan` |
| die area | at most 22,063 um2 | 22,062.6 um2 (210.06 x 105.03 um) | the same | sign-off `goals` |
| size | about 50,000 placed cells | 48,745 before the clock tree, 53,232 routed, `FIR_TAPS` = 6 | 53,287 routed | flow log, sign-off `size` |
| SLVT share | at most 35% of cells | 9.8% | 9.9% | `make slvt-share` |
| static IR drop | 3% per rail | 0.63% worst rail (estimate) | 0.63% worst rail (estimate) | sign-off `ir` |
| routing layers | M1 to M7 | signal M2 to M7, grid to M7 | the same | sign-off `routing` |
| scan | full scan, 8 chains | 10,429 flops, chains of 1,301 to 1,304, shift simulation passes | 10,430 flops, chains of 1,302 to 1,304, passes | `make scan-shift` |
| coverage | 90% lines and branches | 99.3% of lines, 98.9% of branches | 99.3% of lines, 98.9% of branches | sign-off `coverage` |
| mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| bench time | 40 s for the 12 runs | 23.0 s | 25.0 s (the bus-reset test grew) | sign-off `bench` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks passed | SIGNOFF PASS with `--release`, 31 checks passed | `make signoff` |

The SRAM figures (timing through the macros, their power and the IR drop)
rest on the kit's typical-only abstract views and are estimates. Run records
and the table of runs are in [runs/](runs/index.rst). Run 08 rebuilt the
earlier design of run 06 from an empty build folder and matched it to the last
digit.

## Releases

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
builds and signs off 1.0 and then 1.1; `make eco-<target>` runs one target of
the ECO's build folder (for example `eco-final`, `eco-handoff`,
`eco-signoff-layout`).

### Release 1.0

Release 1.0 is commit d75eda3. Run 11 built it from a clean clone into an
empty build folder at 8 threads and gave
`SIGNOFF PASS tiadc_corrector: 30 passed; not applicable: frozen, antenna,
levels, faults` with the release bars, under which nothing may be pending.
The hand-off views that it rebuilt equal those in `views/`.

Closed: function, coverage and mutants; setup and hold in both modes at SS and
FF; every limit in the targets table; DRC, LVS, IR drop and routing; the
hand-off set (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDCs with a reason
for each exception, pin order) with its checks. Nothing stands in
`signoff/pending` or `tb/pending`.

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
verification section gives the details.

## Known weaknesses and open items

- Two mutants survive. The lane read side's settle compare
  (`u_align.settle_q[2]`, `tiadc_lane_align.sv:211`) takes the write pointer
  one cycle early, which only moves where lane 2 starts, a place that the
  interface leaves open; the fourth cycle is a settling margin that a
  zero-delay simulation cannot show. The totals' item counter
  (`tiadc_est_totals.sv:67`) only matters while a store runs, so the mutant is
  equivalent to the design, but the sign-off proof times out. In release 1.1
  a third survives: the bus side's settle count after a bus reset
  (`tiadc_ahb_slave.sv:232`) waits two cycles instead of four, which the
  patch made equivalent, because the core side can no longer raise a late
  acknowledge after the reset (18 of 20 control mutants caught in 1.1). The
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
- Seen in the review of the 1.1 patch with both releases' RTL and not followed
  up: after core_clk stopped for about 130 hclk cycles while a core write
  timed out, `ddc_valid` stayed high over wrong frames.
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
- The bench takes 21 to 26 s for its twelve runs, under the 40 s limit.
- The core_clk tree has 7 ps of its 80 ps skew budget left: the tree builder
  leaves the 64 read registers of one snapshot SRAM on a single net, the
  latest sink of the tree (run 09 record).
- Hold repair still adds 3,730 buffers, most for the shift mode between the
  short lane and bus trees and the long core_clk tree (run 07 record).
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
sign-off checks that need only the sources (`lock`, `design`, `bench`,
`mutants`, `coverage`), the latency and four-state simulations with their
self-tests, synthesis and its equivalence with the RTL, placement with its
integrity checks, the floorplan and scan target check, equivalence of the
placed netlist with the synthesized one, and the early sign-off of the placed
design. For release 1.1 it then builds the patched copy, runs the bus-reset
case on both releases' RTL and the bus-reset monitor with its self-test, and
the sign-off checks `lock`, `design` and `bench` of the patched sources; their
coverage and mutants run in `make signoff`. On a clean clone at 8 threads,
with an empty HOME and the distribution's Python, all 17 steps passed in 15.1
minutes at commit 59561b7 on an otherwise idle machine (19.3 minutes at
commit aa437be with a whole sign-off running beside it).

`make signoff` rebuilds the routed design and the hand-off views, runs the
project's target checks (lane spread, clock tree, SLVT share, utilization,
floorplan, latency, four-state, equivalence of the routed netlist, scan shift
on the final netlist) and then the whole sign-off, first for release 1.0 and
then, in `build/eco/`, for the ECO of release 1.1 (86.2 minutes from an empty
build folder at 8 threads with `make -j 4`, run 12). `make signoff-layout`
signs off one build folder's layout alone. Other targets: `make synth`, `make place`, `make final`,
`make gds`, `make handoff`, `make check-handoff`, `make release-views` (copies
new hand-off views into `views/`), `make targets`, `make hold-breakdown`,
`make picture`, `make final-picture`, `make fir-sweep`, and a self-test for each own check (`latency-selftest`, `xcheck-selftest`,
`scan-shift-selftest`, `flow-selftest`, `backend-selftest`,
`handoff-selftest`, `bus-reset-monitor-selftest`). For release 1.1:
`make eco-sources` (the patched copy), `make eco-<target>` (a target of the
ECO's build folder), `make bus-reset-case`, `make bus-reset-monitor`,
`make eco-release-views` (copies the ECO's views and its list of removed
cells in) and `make eco-cells-picture`.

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
| `flow/` | layout scripts by stage, and their settings |
| `scripts/` | target checks and the CI driver |
| `tools/` | everything that names a tool: synthesis script, make recipes, versions |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | released hand-off views: abstract LEF, Liberty models at SS and FF, pin order; `views/1.1/` those of release 1.1 |
| `eco/` | the release 1.1 patch, applied by make to a copy of the sources |
| `runs/` | table of runs and run records |
