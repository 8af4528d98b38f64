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

![Routed layout, run 06](doc/layout_final.png)

The routed design passed a whole sign-off run at both corners in both modes
(SIGNOFF PASS, run 06), and the project's own target checks pass on it.

## Targets

| Target | Limit | Measured | Made by |
|---|---|---|---|
| throughput | 4 samples per core cycle | 4 | bench run `test=workload`, run 06 |
| latency, FIFO read to port | at most 18 core cycles | 16 (15 for the first half of an entry) | `make latency`, run 06 |
| setup, every mode and corner | 0 ps or better | +40.7 ps worst (func, SS), TNS 0 | sign-off `slack`, run 06 |
| hold, every mode and corner | 0 ps or better | +3.0 ps worst (shift, FF) | sign-off `slack`, run 06 |
| lane spread | 50 ps per lane, SS and FF | 3.9 to 7.0 ps | `make lane-spread`, run 06 |
| core_clk tree | insertion 350 ps, skew 80 ps (SS) | 281.2 ps, 39.9 ps | `make clock-tree`, run 06 |
| starting utilization | 56% | 55.65% | `make check-floorplan`, run 06 |
| size | about 50,000 placed cells | 48,915 with `FIR_TAPS` = 6 | runs 03 and 06 |
| SLVT share | at most 35% of cells | 7.8% | `make slvt-share`, run 06 |
| static IR drop | 3% per rail | 0.76% on VDD, 0.83% on VSS | sign-off `ir`, run 06 |
| routing layers | M1 to M7 | signal M2 to M7, grid to M7 | sign-off `routing`, run 06 |
| scan | full scan, 8 chains | 10,429 flops, chains of 1,301 to 1,304, shift simulation passes | `make scan-shift`, run 06 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `make signoff`, run 06 |

The SRAM figures (timing through the macros, their power and the IR drop) rest
on the kit's typical-only abstract views and are estimates. Run records and
the table of runs are in [runs/](runs/index.rst).

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and every collision's outcome.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: what the chip must provide, the pin order, and the
  hand-off set.

The RTL is frozen at commit 32fe4ef, with a core of 205.74 x 102.87 um and a
die of 210.06 x 105.03 um.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the
sign-off checks that need only the sources (`lock`, `design`, `bench`,
`mutants`, `coverage`), the latency and four-state simulations with their self-tests,
synthesis and its equivalence with the RTL, placement with its integrity
checks, the floorplan and scan target check, equivalence of the placed netlist
with the RTL, and the early sign-off of the placed design.

`make signoff` rebuilds the routed design and the hand-off views, runs the
project's target checks (lane spread, clock tree, SLVT share, utilization,
floorplan, latency, four-state, scan shift on the final netlist) and then the
whole sign-off. Other targets: `make synth`, `make place`, `make final`,
`make gds`, `make handoff`, `make check-handoff`, `make release-views` (copies
new hand-off views into `views/`), `make targets`, `make picture`,
`make fir-sweep`, and a self-test for each own check (`latency-selftest`, `xcheck-selftest`,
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
