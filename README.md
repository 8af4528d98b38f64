# tiadc_corrector

`tiadc_corrector` is the mismatch correction engine of a four-way
time-interleaved 4.9152 GS/s RF-sampling converter, built in ASAP7. It captures
the converter's four DDR lanes on their forwarded 614.4 MHz clocks, aligns them
to the 1228.8 MHz core clock, corrects each lane's timing skew with a
third-order Farrow filter and its gain and offset with a trim, and sends four
corrected 16-bit samples per core cycle to the down-converter. A background
estimator measures the remaining mismatch from snapshots held in eight SRAMs
and steps the corrections. An AHB-Lite slave on a 300 MHz clock holds the
settings. The block is handed off as release 2.1 (commit 86c12fa).

![Routed layout of release 2.1, drawn in run 17](runs/images/run17_layout_2_1.png)

## Targets

Release 2.1's figures, each from the run named. Run 17 is 2.1's development
build with its layout checks and whole sign-off, and run 18 built the same
layout (the same DEF) from a clean clone and signed it off under the release
bars. The last rows are 2.1's own targets against release 2.0. The SRAM
figures (timing through the macros, their power and the IR drop) rest on the
kit's typical-only abstract views and are estimates. The figures of every
release are in [doc/releases.rst](doc/releases.rst).

| Target | Limit | Release 2.1 | Run | Made by |
|---|---|---|---|---|
| throughput | 4 samples per core cycle | 4 | 17 | bench run `test=workload` |
| latency, FIFO read to port | at most 18 core cycles | 16 (15 for the first half of an entry) | 17 | `make latency` |
| setup, every mode and corner | 0 ps or better | +29.1 ps worst (func, SS), TNS 0 | 17 | sign-off `slack` |
| hold, every mode and corner | 0 ps or better | +3.8 ps worst (func and shift, FF) | 17 | sign-off `slack` |
| lane spread | 50 ps per lane, SS and FF | 4.5 to 8.2 ps, each lane and corner equal to 2.0's | 17 | `make lane-spread` |
| core_clk tree | insertion 350 ps, skew 80 ps (SS) | 265.2 ps, 63.6 ps | 17 | `make clock-tree` |
| starting utilization | 56% | 55.93% (2.0's start) | 15 | `make check-floorplan` |
| die area | at most 22,063 um2 | 22,062.6 um2 (210.06 x 105.03 um) | 17 | sign-off `goals` |
| size | about 50,000 placed cells | 51,745 routed | 17 | sign-off `size` |
| SLVT share | at most 35% of cells | 9.3% | 17 | `make slvt-share` |
| static IR drop | 3% per rail | 0.81% worst rail (estimate) | 17 | sign-off `ir` |
| routing layers | M1 to M7 | signal M2 to M7, grid to M7 | 17 | sign-off `routing` |
| scan | full scan, 8 chains | 10,483 flops, chains of 1,306 to 1,311 (2.0's), shift simulation passes | 17 | `make scan-shift` |
| coverage | 90% lines and branches | 99.4% of lines, 99.1% of branches | 17 | sign-off `coverage` |
| mutants | 85% of all, 70% in control | 29 of 30, 18 of 20 | 17 | sign-off `mutants` |
| bench time | 40 s for the 12 runs | 20.2 s | 17 | sign-off `bench` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 31 passed | 18 | `make signoff` |
| hold cells | 2.1: at most 2.0's 1,770 | 1,770 | 17 | `make hold-buffers` |
| power on the workload (TT) | 2.1: at most 2.0's 89.4307 mW | 89.4306 mW | 17 | sign-off `power`, `goals` |
| core_clk skew and insertion (SS) | 2.1: within 1 ps of 2.0's | 63.6, 265.2 ps | 17 | `make clock-tree` |
| func-mode `other` crossing entries | 2.1: none (1.0's shift-mode entry stays) | none; crossings 14 of 14 items pass | 17 | sign-off `crossings` |
| ECO cells moved, added, removed | 2.1: 0, at most 24, at most 4 | 0, 4, 4 | 17 | sign-off `frozen`, `goals` |
| ECO nets routed anew | 2.1: at most 112 | 16 | 17 | sign-off `frozen`, `goals` |
| capture clocks and their wires | 2.1: unchanged from 2.0 | 104 flops, 21 clock cells, 25 nets: 0 changed, wires too | 17 | `make capture-clocks`, `make capture-clock-wires` |

The make targets run in 2.1's build folder as `make eco-eco-new-eco-<target>`.

## Sign-off status

Release 2.1 is signed off: `SIGNOFF PASS tiadc_corrector_21: 31 passed; not
applicable: antenna, levels, faults` under the release bars, with every
project check of its layout, from a clean clone of commit 86c12fa in run 18
and again by `make signoff`, which then built 2.1 alone, in run 19.
`make signoff-all` built and signed off every release again in run 21, each
final DEF byte for byte run 18's. Release 2.2, which fixes the five faults
below, is laid out anew behind 2.1's abstract and its development build
signs off (run 23, after its ECO on 2.1's layout stopped short of setup in
run 22), but it is not released until its release run. `signoff/pending` holds
`release-2.0:lane-reset-waiver`, a missed target of release 2.0 alone that
2.1 closes, and the five faults that the functional review of 2.1 showed
(review rows X1 to X5, each with a failing case, `make -k review-cases`): a
lane reset just after another lane's markers leaves the lanes unaligned, a
GAIN_0 write keeps a block, a step size written during a decision changes
it, an enable that falls during a store keeps the block, and a capture asked
for before alignment is dropped. None is fixed in 2.1, and all five are
fixed in 2.2's sources. Among the other open
items are the SRAM figures, which are estimates, a bus snapshot read after a
bus reset that can wait up to 512 core cycles, a core_clk stop under 16
cycles that may add latency until the next reset, and the hold margins of
the delay cells, which were not derived again. The full list is in
[doc/releases.rst](doc/releases.rst), "Known weaknesses and open items".

## Building and testing

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command (`.ci/run` installs what it needs and calls it): release 1.0's sign-off checks on sources with mutants and coverage, release 2.0's flow through placement with its proofs, floorplan and scan check and early sign-off, `lock`, `design` and `bench` of 2.0, 2.1 and 2.2, the model, the latency and four-state runs, the failing cases of 1.1 and 1.2, and the five review cases and seven tests on 2.2's sources, in six lanes side by side | 8.6 min beside a sign-off (run 23); 6.6 min before 2.2 (run 20) |
| `make signoff` | release 2.2 from 1.2's patched sources through 2.0's layout, 2.1's ECO and 2.2's new layout, every project check of 2.2's layout, 2.2's sign-off, and its final DEF against the recorded one | not yet run; 50.8 min for 2.1 alone (run 19) |
| `make signoff-all` | every release from 1.0 to 2.2, each with its checks and sign-off, and the final DEFs against the recorded ones | not yet run with 2.2; 92.5 min to 2.1 (run 21) |
| `make -k review-cases` | the five failing cases of the review of 2.1 on 2.1's sources, outside CI | seconds |
| `make review-cases-22`, `make rulings-tests` | the same five cases and 2.2's seven bench tests on 2.2's sources, in CI | seconds |

Run the sign-offs as `make -j 4 signoff SIGNOFF_ARGS=--release THREADS=8`
(or `signoff-all`) with `build/` pointing at an empty folder. The recorded
DEF hashes (`runs/final_defs.sha256`) hold for 8 threads, and at another
count the comparison says that it was skipped. To rebuild an earlier release
at its own commit (listed in [doc/releases.rst](doc/releases.rst)), check it
out and run `make signoff` there. `make layout` builds one build folder's
layout with its checks, and `make signoff-layout` signs it off alone. Each
release's own targets are listed with it in the release history.

The project needs the `signoff` command, which is its sign-off, the
synthesis, layout, simulation and equivalence tools named in `tools/`,
Verilator, OpenROAD, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`) and Python 3 with NumPy and pytest. Build results go to
`build/`.

## Tools

[tools/README.rst](tools/README.rst) names the tool that runs each step, with
its version. Everything that names a tool or holds its commands stands there.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and
  verification.
- `doc/interface.rst`: ports, registers and every collision's outcome.
- `doc/integration.rst`: clocks, resets, exceptions, scan, power, the pin
  order and the hand-off set.
- `doc/releases.rst`: each release, its figures, and the known weaknesses.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/index.rst`: the table of runs, with a record of each.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | reference model, coefficient fit, settling study, vector generator |
| `tests/` | latency, four-state, scan shift and bus-reset monitor simulations; `tests/cases/` holds generated vectors and the review's failing cases |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts by stage, their settings, and those of release 2.0 in `settings_2.0.tcl` |
| `scripts/` | target checks and the CI driver |
| `tools/` | everything that names a tool: synthesis script, make recipes, versions |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | released hand-off views (abstract LEF, Liberty models at SS and FF, pin order), 1.0's at the top and each later release's in `views/<release>/` |
| `eco/` | the patches of releases 1.1, 1.2 and 2.1, applied by make in turn to copies of the sources |
| `runs/` | table of runs and run records |
