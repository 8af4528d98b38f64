# tiadc_corrector

`tiadc_corrector` is the mismatch correction engine of a four-way
time-interleaved 4.9152 GS/s RF-sampling converter, built in ASAP7. It captures
the converter's four DDR lanes on their forwarded 614.4 MHz clocks, aligns them
to the 1228.8 MHz core clock, corrects each lane's timing skew with a
third-order Farrow filter and its gain and offset with a trim, and sends four
corrected 16-bit samples per core cycle to the down-converter. A background
estimator measures the remaining mismatch from snapshots held in eight SRAMs
and steps the corrections. An AHB-Lite slave on a 300 MHz clock holds the
settings. The block is handed off as release 2.2 (commit d262ec5).

![Routed layout of release 2.2, drawn in run 24](runs/images/run24_layout_2_2.png)

## Targets

Release 2.2's figures, each from the run named. Run 24 is 2.2's development
build with its layout checks and whole sign-off. Run 27 signed off the same
layout (the same DEF) with 2.2's third patch, a constraint line, and run 28
built it from a clean clone and signed it off under the release bars, both
with run 24's figures. The last rows are 2.2's own targets against release 2.1. The SRAM
figures (timing through the macros, their power and the IR drop) rest on the
kit's typical-only abstract views and are estimates. The figures of every
release are in [doc/releases.rst](doc/releases.rst).

| Target | Limit | Release 2.2 | Run | Made by |
|---|---|---|---|---|
| throughput | 4 samples per core cycle | 4 | 24 | bench run `test=workload` |
| latency, FIFO read to port | at most 18 core cycles | 16 (15 for the first half of an entry) | 24 | `make latency` |
| setup, every mode and corner | 0 ps or better | +27.5 ps worst (func, SS), TNS 0 | 24 | sign-off `slack` |
| hold, every mode and corner | 0 ps or better | +5.2 ps worst (removal in shift, FF), hold +5.8 ps | 24 | sign-off `slack` |
| lane spread | 50 ps per lane, SS and FF | 5.7 to 7.2 ps | 24 | `make lane-spread` |
| core_clk tree | insertion 350 ps, skew 80 ps (SS) | 272.0 ps, 66.0 ps | 24 | `make clock-tree` |
| starting utilization | 56% | 55.68% | 24 | `make check-floorplan` |
| die area | at most 22,063 um2 | 22,062.6 um2 (210.06 x 105.03 um), 2.1's outline | 24 | sign-off `goals` |
| size | about 50,000 placed cells | 51,541 routed | 24 | sign-off `size`, `goals` |
| SLVT share | at most 35% of cells | 9.8% | 24 | `make slvt-share` |
| static IR drop | 3% per rail | 0.82% worst rail (estimate) | 24 | sign-off `ir` |
| routing layers | M1 to M7 | signal M2 to M7, grid to M7 | 24 | sign-off `routing` |
| scan | full scan, 8 chains | 10,503 flops, chains of 1,312 to 1,313, shift simulation passes | 24 | `make scan-shift` |
| coverage | 90% lines and branches | 99.2% of lines, 99.0% of branches | 24 | sign-off `coverage` |
| mutants | 85% of all, 70% in control | 27 of 30, 18 of 20 | 24 | sign-off `mutants` |
| bench time | 40 s for the 12 runs | 10.7 s | 24 | sign-off `bench` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 31 passed | 28 | `make signoff` |
| placed cells | 2.2: at most 52,385 | 51,541 | 24 | sign-off `goals` |
| power on the workload (TT) | 2.2: at most 90.54 mW | 89.5416 mW | 24 | sign-off `power`, `goals` |
| hold cells | 2.2: at most 2,000 | 1,504 | 24 | `make hold-buffers` |
| abstract and pin order | 2.2: equal to 2.1's | equal | 24 | `make abstract-equal` |
| resets reaching logic untimed | 2.2: only each synchronizer's second flop and whole-step flops | passes (2.1: the core reset reaches 1,271 flops) | 24 | `make reset-clears`, `reset-clears-selftest` |

The make targets run in 2.2's build folder as `make eco-eco-new-eco-eco-<target>`.

## Sign-off status

Release 2.2 is signed off: `SIGNOFF PASS tiadc_corrector_22: 31 passed; not applicable: antenna, levels, faults` under the release bars, with every
project check of its layout, from a clean clone of commit d262ec5 in run 28,
and `make signoff-all` signed off every release from 1.0 to 2.2 again in run
26 (before 2.2's third patch), each final DEF the recorded one.
It mends the known faults of release 2.1: the five of 2.1's functional
review, a core reset during a lane reset's marker search that could align
the lanes on two marker sets, FIFO margins that a lane's drift within the
stated figures could exceed, and resets that reached part of a function at
one clock edge and the rest at the next. Each has a test that fails on 2.1
and passes on 2.2 (`make -k review-cases`, `make -k release-tests-22-on-21`,
`make reset-clears-selftest` in 2.2's folder). From 2.2 a lane reset must
last at least one forwarded-clock period. 2.2's functional SDC gives the
clock pins of the lanes' FIFO storage flops the hold uncertainty beside
their setup uncertainty (`eco/hold_uncertainty.patch`, run 27); in
releases 1.0 to 2.1 those pins carry the setup figure alone, so sign-off
timed their hold with no uncertainty (a known weakness, with its figures).

`signoff/pending` holds those misses of 2.1, now closed in 2.2, and what
stays open in 2.2: its ten bench tests run apart from the sign-off bench,
one mutant survivor is killed by no test, and no functional review of
2.2's released sources has been done. Among the other open items are the SRAM figures, which are estimates,
the settings clock gate's latch aperture, the untimed paths behind the
immediate reset clears, and a bus snapshot read after a bus reset that can
wait up to 512 core cycles. The full list is in
[doc/releases.rst](doc/releases.rst), "Known weaknesses and open items".

The ECO that was tried for 2.2 on 2.1's routed layout (run 22) is no part of
the build. Its settings stay in `flow/eco_releases.tcl` and its register
script in `tools/`, and it runs at commit a2bea1f with
`make eco-eco-new-eco-eco-final ECO_LAYOUT_2.2=eco`.

## Building and testing

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command (`.ci/run` installs what it needs and calls it): release 1.0's sign-off checks on sources with mutants and coverage, release 2.0's flow through placement with its proofs, floorplan and scan check and early sign-off, `lock`, `design` and `bench` of 2.0, 2.1 and 2.2, 2.2's reset check with its self-test on 2.1's netlist, the model, the latency and four-state runs, the failing cases of 1.1 and 1.2, and the five review cases and ten tests on 2.2's sources, in six lanes side by side | 4.5 min beside a sign-off (run 25) |
| `make signoff` | release 2.2 from 1.2's patched sources through 2.0's layout, 2.1's ECO and 2.2's new layout, every project check of 2.2's layout, 2.2's sign-off, and its final DEF against the recorded one | 29.1 min (run 25); 52.7 min with CI beside it (run 28) |
| `make signoff-all` | every release from 1.0 to 2.2, each with its checks and sign-off, and the final DEFs against the recorded ones | 116.0 min (run 26) |
| `make -k review-cases` | the five failing cases of the review of 2.1 on 2.1's sources, outside CI | seconds |
| `make review-cases-22`, `make release-tests-22` | the same five cases and 2.2's ten bench tests on 2.2's sources, in CI | a minute |
| `make -k release-tests-22-on-21` | 2.2's ten bench tests on 2.1's RTL, where eight fail, outside CI | a minute |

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
| `eco/` | the patches of releases 1.1, 1.2 and 2.1 and the three of 2.2, applied by make in turn to copies of the sources |
| `runs/` | table of runs and run records |
