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

![Routed layout, release 1.0 (run 11)](doc/layout_final.png)

Release 1.0 (commit d75eda3, tag `v1.0`) gives SIGNOFF PASS under the
release bars at both corners in both modes, built from a clean clone into an
empty build folder with `make signoff SIGNOFF_ARGS=--release` (run 11). The
project's own target checks pass on the same build.

## Targets

Each figure comes from run 11, the release build of commit d75eda3. Runs 09
and 10 built the same layout from commit 1418177 and gave the same figures.

| Target | Limit | Measured | Made by | Run, commit |
|---|---|---|---|---|
| throughput | 4 samples per core cycle | 4 | bench run `test=workload` | 11, d75eda3 |
| latency, FIFO read to port | at most 18 core cycles | 16 (15 for the first half of an entry) | `make latency` | 11, d75eda3 |
| setup, every mode and corner | 0 ps or better | +33.3 ps worst (func, SS), TNS 0 | sign-off `slack` | 11, d75eda3 |
| hold, every mode and corner | 0 ps or better | +6.5 ps worst (func and shift, FF) | sign-off `slack` | 11, d75eda3 |
| lane spread | 50 ps per lane, SS and FF | 3.3 to 7.1 ps | `make lane-spread` | 11, d75eda3 |
| core_clk tree | insertion 350 ps, skew 80 ps (SS) | 313.9 ps, 72.8 ps | `make clock-tree` | 11, d75eda3 |
| starting utilization | 56% | 55.70% | `make check-floorplan` | 11, d75eda3 |
| die area | at most 22,063 um2 | 22,062.6 um2 (210.06 x 105.03 um) | sign-off `goals` | 11, d75eda3 |
| size | about 50,000 placed cells | 48,745 before the clock tree, 53,232 routed, `FIR_TAPS` = 6 | flow log, sign-off `size`; taps chosen in run 03 | 11, d75eda3 |
| SLVT share | at most 35% of cells | 9.8% | `make slvt-share` | 11, d75eda3 |
| static IR drop | 3% per rail | 0.60% on VDD, 0.63% on VSS (estimate) | sign-off `ir` | 11, d75eda3 |
| routing layers | M1 to M7 | signal M2 to M7, grid to M7 | sign-off `routing` | 11, d75eda3 |
| scan | full scan, 8 chains | 10,429 flops, chains of 1,301 to 1,304, shift simulation passes | `make scan-shift` | 11, d75eda3 |
| coverage | 90% lines and branches | 99.3% of lines, 98.9% of branches | sign-off `coverage` | 11, d75eda3 |
| mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 | sign-off `mutants` | 11, d75eda3 |
| bench time | 40 s for the 12 runs | 21.0 s (22.5 s in run 10, 26.2 s in run 09, with the machine's load) | sign-off `bench` | 11, d75eda3 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks passed (record included) | `make signoff` | 11, d75eda3 |

The SRAM figures (timing through the macros, their power and the IR drop)
rest on the kit's typical-only abstract views and are estimates. Run records
and the table of runs are in [runs/](runs/index.rst). Run 08 rebuilt the
earlier design of run 06 from an empty build folder and matched it to the last
digit.

## Release 1.0

Release 1.0 is commit d75eda3, tagged `v1.0`. Run 11 built it from a clean
clone into an empty build folder at 8 threads and gave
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

To rebuild it, check out `v1.0`, point `build/` at an empty folder and run
`make signoff SIGNOFF_ARGS=--release THREADS=8` (44 minutes with `make -j 4`
in run 11). The views land in `build/handoff/`; `make handoff` builds them
alone.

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
  equivalent to the design, but the sign-off proof times out. The arguments
  are in the specification's verification section.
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
design. On a clean clone at 8 threads it took 17.7 minutes (commit 1bf83ff,
with the distribution's Python and its packages; 13.6 minutes at commit
eff18bf).

`make signoff` rebuilds the routed design and the hand-off views, runs the
project's target checks (lane spread, clock tree, SLVT share, utilization,
floorplan, latency, four-state, equivalence of the routed netlist, scan shift
on the final netlist) and then the whole sign-off, 44 minutes from an
empty build folder at 8 threads with `make -j 4` (run 11). Other targets: `make synth`, `make place`, `make final`,
`make gds`, `make handoff`, `make check-handoff`, `make release-views` (copies
new hand-off views into `views/`), `make targets`, `make hold-breakdown`,
`make picture`, `make final-picture`, `make fir-sweep`, and a self-test for each own check (`latency-selftest`, `xcheck-selftest`,
`scan-shift-selftest`, `flow-selftest`, `backend-selftest`,
`handoff-selftest`).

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
| `tests/` | latency, four-state and scan shift simulations; `tests/cases/` holds generated vectors |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts by stage, and their settings |
| `scripts/` | target checks and the CI driver |
| `tools/` | everything that names a tool: synthesis script, make recipes, versions |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | released hand-off views: abstract LEF, Liberty models at SS and FF, pin order |
| `runs/` | table of runs and run records |
