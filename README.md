# ical

ical is the two-rank interleave calibrator of one receive channel of a
9 GSPS RF-sampling ADC. Every 1.125 GHz cycle it takes eight 12-bit samples
from the converter's retimer, removes the offset and gain error of each of
the 16 sub-ADCs and the timing skew of each of the four track-and-holds, and
passes eight corrected 16-bit samples to the digital down-converter with a
fixed latency of 11 cycles. A background estimator gathers statistics of the
corrected stream into four 256x64 SRAMs, and a sign-LMS loop controller turns
them into new coefficients. Software reaches the block over AXI4-Lite. The
block is hardened in ASAP7 as one flat L-shaped macro.

![Routed layout](doc/layout.png)

The picture is the routed layout after the ECO stage, from the flow run
of commit `daacea3` that run `signoff-metric2` judged (see `runs/`).

**Signed off.** The last whole sign-off run, `signoff-views2` at commit
`8dfef4b`, ended SIGNOFF PASS with 30 checks passed and four not
applicable (`runs/views-handoff.rst`). Its layout is that of commit
`daacea3`, the last change to the RTL, as no input of the layout changed
since, and its figures equal those of run `signoff-metric2`
(`runs/rtl-skew-metric.rst`). The project's own checks on the routed DEF
passed in the same run. What is still open is listed below and, for the
project's own misses, in `signoff/pending`.

## Targets and results

Figures are from run `signoff-metric2` (commit `7ab6516`, layout of commit
`daacea3`), which `signoff-views2` repeated on the same layout, unless the
row names another run. Timing is the sign-off command's, on extracted
parasitics with 5% OCV and the specification's uncertainties. Figures that
involve the SRAMs rest on their typical-only view, derated 50% late and 30%
early, and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +82.2 ps (SS), +389 ps (FF) | `signoff-metric2` |
| Placed timing | within 5% of the period at SS after placement (WNS no worse than -44 ps) | WNS +12.1 ps, TNS 0, with scan flops, clock gates and OCV | place stage of the flow that `signoff-metric2` judged (`runs/place-synth-aim.rst` for the change that met it) |
| AXI clock | 562.5 MHz, synchronous with the core clock, 53 ps uncertainty | timed with `clk` in the same runs, no failing path | `signoff-metric2` |
| Hold | met at FF (and SS), 8 ps uncertainty | +8.4 ps (FF), +29.8 ps (SS), in `func` and `shift` | `signoff-metric2` |
| Scan shift | 200 MHz, 16 chains of at most 750 flops | 14 chains of 696, one of 685 and the `aclk` chain of 92; setup +2.58 ns; all 16 flushed in gate-level simulation | `signoff-metric2` |
| Port budgets | inputs 310 ps, outputs 400 ps, AXI 890 ps | sdc and slack checks pass; port skew 7.1 ps (`clk`), 0.8 ps (`aclk`) | `signoff-metric2` |
| Throughput | 8 samples per cycle, 9 GSPS | 8.0 samples per cycle, 9.0 GSPS | `signoff-metric2` (bench workload) |
| Latency | at most 11 cycles, fixed | 11 in every run, spread 0 | `signoff-metric2` (bench) |
| Outline | L, box about 1.3:1, south-west quarter notched | 196.56 x 151.2 um (1.30:1), notch 98.28 x 75.6 um | `signoff-metric2` |
| Starting utilization | 54% of the L | 53.88% at the floorplan | `signoff-metric2` (floorplan stage) |
| Pins | samples and clock on the notch, output east, AXI north | floorplan check passes on the ECO's DEF | `signoff-metric2` |
| Layers | signals on M1 to M7 | routing check with M7 as top layer passes; the router draws no M1 wire | `signoff-metric2` |
| Vt mix | SLVT at most 35% of cells | 22.2% | `signoff-metric2` |
| Static IR drop | at most 3% per rail, 2.5 mW per SRAM | VDD 0.84%, VSS 0.71% (estimate: typical-only SRAM view) | `signoff-metric2` |
| Bit slices | lane registers in their slices, in flow order, in the routed database | slice check passes on the ECO's DEF | `signoff-metric2` |
| Size | about 50,000 cells | 57,413 synthesized, 70,006 after the ECO with buffers and repairs | `signoff-metric2` |
| Power | none set | 50.8 mW on the workload at TT, 12.8 mW of it in the SRAMs (estimate) | `signoff-metric2` |
| DRC | no error beyond a stock block's | none, on the deck's 64 sampled windows | `signoff-metric2` |
| LVS | every pin on its net | passes | `signoff-metric2` |
| Slew, capacitance | Liberty limits | worst slew 0.307 ns at SS against 0.32 ns | `signoff-metric2` |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.2% of branches | `signoff-metric2` |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | `signoff-metric2` |
| Hand-off views | LEF, GDS, netlist, SS and FF timing models | LEF and both Liberty models committed in `views/` and equal to the rebuilt ones (rebuilt check), timed on sign-off's extractor; GDS, netlist, SPEF and SDC built by `make views` | `signoff-views2` |

## Status

Closed:

- Every check of the sign-off command: bench, gate-level simulations of
  the synthesized and final netlists, coverage, mutants, equivalence,
  structure, crossings, constraints, exceptions, both modes at SS, TT and
  FF on extracted parasitics, clocks, slew and capacitance, power, IR drop,
  placement, grid, macros, routing, DRC and LVS, the committed views
  against the rebuilt ones, and the recorded figures.
- The project's checks on the routed DEF: slices, floorplan and chains, the
  scan flush, the four-state simulation, the Vt share and the reset
  fan-out check.
- The second review of the plan (R2-1 to R2-6 in `doc/design_review.rst`):
  the reset assertion and the gain reference were fixed in the RTL, and
  the other four cases were already handled.
- The skew loop's cycle two steps from its null (R3-1): the metric now
  depends on each track-and-hold's own skew, and the third-rate and
  three-tone runs that were listed misses pass. The review of that change
  (R3-2 to R3-5) is answered in the specification and the tests.
- The hand-off views: the LEF and both timing models are committed, the
  abstract leaves M8 and M9 to the chip, and the timing models are
  written on sign-off's extractor (`runs/views-handoff.rst`,
  `doc/integration.rst`). Each mode's SDC is handed off as the timer
  holds it, with no sourced file, and read back in a clean timer
  (`runs/views-sdc.rst`).

Open:

- Listed misses, run by `tb/run_bench.sh misses` or the model's tests and
  named in `signoff/pending`: DR-10's stated test fails because its premise
  is wrong; DR-5 fails at two estimator slots and the shortest window
  (16 blocks), where the skew metric's noise exceeds one step's signal,
  and holds at 64 blocks; tones at multiples of an eighth of the sample
  rate run the skews to their limits, so the outer loop must be frozen for
  them.
- A gap in `adc_valid` at the same place in every rotation stops the gain
  and skew loops, since the epochs are then uneven. The specification
  states it as a limitation.
- Sign-off's comparison of the final netlist with the RTL leaves 1,533
  compare points to 64 random runs of 20,000 cycles. They are the products
  and wide sums of the lanes and the estimator, which are already open on
  the synthesized netlist, and nine SRAM write-data bits. The project's
  proof of the final netlist against the RTL (`make equiv-final`, run
  record `runs/equiv-final.rst`) leaves no point open, in 23 s. It runs in
  `make signoff` but has not yet run inside a whole one.
- The stages before routing time the router's estimates with the aim at
  sign-off, which reads hold at FF about 8 ps below sign-off's timer on
  the same wires. The final and ECO stages time the SPEF of the extractor
  that sign-off runs, as the timing views do, and read its slacks within
  0.3 ps (run record "Routed timing against sign-off", and "Routed timing"
  in the tools README). The thread count is part of each stage's stamp,
  so changing it reruns every stage.
- The worst slew, at a repair buffer's input, is 13 ps under the limit.
- No test writes a step size or a dead band while the controller is busy,
  where the specification lets such a write apply to part of a run (R3-5).
- The early sign-off, not the whole one, runs in CI.
- Four mutant survivors are argued in `runs/bench-mutants.rst` to be out
  of reach of a test at the ports, and the DISCARDS counter's bit 22 needs
  four million discards.

RTL freeze: the RTL was first frozen at commit `bffc143` (the estimator set
to two slots), reopened for the second review's two faults and frozen
again at commit `41ee32c` (`runs/rtl-reset-gain.rst`). It was reopened once
more for the skew metric, because the third-rate and three-tone runs
failed, and is frozen again at commit `daacea3`
(`runs/rtl-skew-metric.rst`). A further RTL change needs a reason from a
report, a review or a failing test, named in its run record.

## Using the repository

The test command is `make check`, which CI (`.ci/run`) calls. It runs the
sign-off command's lock, design, bench, coverage and mutant checks, the
reference model's tests, the layout flow through placement with the
floorplan, slice, macro and supply checks, the equivalence of the
synthesized netlist with the RTL, the early sign-off on the placed layout,
and the scan flush, four-state, Vt and reset fan-out checks. It took 12
minutes in a fresh clone of commit `d6812b2` on this machine.
`make signoff` builds every stage from a clean checkout to the ECO's GDS and
the hand-off views, runs the whole sign-off, then the project's own checks
on the routed DEF.

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/ical/synth/` |
| `make place` | floorplan, power grid, scan swap, lane registers, placement and scan stitch |
| `make cts route final` | clock trees, routing, fill, DEF and GDS |
| `make eco` | the scripted ECO on the routed database, writing `eco.def` and `eco.gds` |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and a stand-alone SDC for each mode in `build/ical/views/` |
| `make views-check` | reads each mode's SDC back in a clean timer at SS and FF and compares the slacks (`runs/views-sdc.rst`) |
| `make handoff` | runs the read-back, then copies the LEF and both Liberty models into `views/`, where they are committed |
| `make bench` | the testbench runs in Verilator; `tb/run_bench.sh misses` runs the listed misses |
| `make model` | the reference model's tests |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make checks` | scan flush, four-state simulation, Vt share and reset fan-out |
| `make equiv equiv-place equiv-final` | proofs of the synthesized, placed and final netlists against the RTL |
| `make signoff` | the whole sign-off and the project's own checks |

Each stage is redone when the content of its inputs changes. `build/` may
be a link to a cache folder, and is created when it is missing.

## Tools

The project needs the `signoff` command, which is its sign-off: only its
SIGNOFF PASS is signed off. Synthesis, place and route, simulation and
equivalence use the tools listed with their versions in
[tools/README.rst](tools/README.rst), the only place that names them. The
open tools used are OpenROAD (pictures), KLayout (the GDS merge), Verilator
(the testbench, as sign-off runs it), Yosys (the reset fan-out check) and
Python 3 with NumPy and pytest (the reference model). The ASAP7 kit and its flow platform are read from
`$FLOW_HOME` and never copied.

## Documents

- `doc/specification.rst`: the specification, with the floorplan in
  `doc/floorplan.rst`
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: the review findings and where each is tested
- `doc/integration.rst`: views, placement, power, clocks, port budgets and
  software notes for the chip
- `runs/`: the table of runs (`runs.csv`), a record of each run that
  decided something, and the sign-off figures (`signoff.csv`)
