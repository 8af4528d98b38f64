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

![Placed layout, run 04](doc/layout_place.png)

The design is placed, with scan, at its full size. It has not been through
clock trees, routing or a whole sign-off run yet, so it is **not signed off**.

## Targets

| Target | Limit | Measured | Made by |
|---|---|---|---|
| throughput | 4 samples per core cycle | BENCH_SAMPLES | bench run `test=workload` |
| latency, FIFO read to port | at most 18 core cycles | 16 (15 for the first half of an entry) | `make latency` |
| setup at SS after placement | within 5% of 813.8 ps | +78.9 ps worst, TNS 0 | run 04 |
| starting utilization | 56% | 55.94% | run 04 |
| size | about 50,000 placed cells | 48,802 with `FIR_TAPS` = 6 | runs 03 and 04 |
| SLVT share | at most 35% of cells | 14.2% | run 04 |
| routing layers | M1 to M7 | signal M2 to M7, grid to M7 | run 04, `make check-floorplan` |
| scan | full scan, 8 chains | 10,429 flops, chains of 1,301 to 1,304 | run 04 |
| lane spread | 50 ps per lane, SS and FF | not measured yet (needs the clock trees) | |
| core_clk tree | insertion 350 ps, skew 80 ps | not built yet | |
| static IR drop | 3% per rail | not run yet | |
| sign-off | SIGNOFF PASS | not run yet on a routed design | |

Run records and the table of runs are in [runs/](runs/index.rst).

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and every collision's outcome.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: what the chip must provide and gets.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the
sign-off checks that need only the sources (`lock`, `design`, `bench`), the
latency, four-state and scan shift simulations with their self-tests,
synthesis, placement with its integrity checks, the floorplan and scan target
check, equivalence of the synthesized and placed netlists, and the early
sign-off of the placed design. Other targets: `make synth`, `make place`,
`make picture`, `make check-floorplan`, `make latency`, `make xcheck`,
`make scan-shift`, `make fir-sweep`.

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
| `runs/` | table of runs and run records |
