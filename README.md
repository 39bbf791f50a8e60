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

<img src="doc/layout.png" alt="Routed layout" width="400">

The picture is the routed layout of release 1.2: functional ECO 1 on
release 1.1's routed database, from the build that run `signoff-record-12`
judged. The release run `signoff-release-12` rebuilt the same layout (commit `706e044`).

## Targets and results

Timing is the sign-off command's, on extracted parasitics with 5% OCV and
the specification's uncertainties. Figures that involve the SRAMs rest on
their typical-only view, derated 50% late and 30% early, and are
estimates. Every figure is from run `signoff-release-12` of release 1.2 (commit `706e044`),
the ECO's sign-off with `signoff/ical_eco1.toml`, and equals that of run
`signoff-record-12`. What is still open is listed below and, for the
project's own misses, in `signoff/pending`.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +27.2 ps (SS), +336.0 ps (FF) |
| Placed timing | within 5% of the period at SS after placement (WNS no worse than -44 ps) | WNS +24.1 ps at the placement stage of release 1.1, which the ECO starts from |
| AXI clock | 562.5 MHz, synchronous with the core clock, 53 ps uncertainty | timed with `clk`, no failing path |
| Hold | met at FF (and SS), 8 ps uncertainty | +10.6 ps (FF), +26.0 ps (SS), in `func` and `shift` |
| Scan shift | 200 MHz, 16 chains of at most 750 flops | 12 chains of 696, one each of 697, 698 and 685, and the `aclk` chain of 92, each clock net's flops together; setup +871.9 ps at SS; all 16 flushed in gate-level simulation |
| Port budgets | inputs 310 ps, outputs 400 ps, AXI 890 ps | sdc and slack checks pass; port skew 7.4 ps (`clk`), 1.3 ps (`aclk`) at SS |
| Throughput | 8 samples per cycle, 9 GSPS | 8.0 samples per cycle, 9.0 GSPS (bench workload) |
| Latency | at most 11 cycles, fixed | 11 in every run, spread 0 |
| Outline | L, box about 1.3:1, south-west quarter notched; goal: box at most 29,720 um2 | 196.56 x 151.2 um (1.30:1) = 29,719.9 um2, notch 98.28 x 75.6 um |
| Starting utilization | 54% of the L | 53.85% at release 1.1's floorplan, with the outline fixed |
| Pins | samples and clock on the notch, output east, AXI north | floorplan check passes on the ECO's DEF; pins and their order unchanged from release 1.1 |
| Layers | signals on M1 to M7 | routing check with M7 as top layer passes |
| Vt mix | SLVT at most 35% of cells | 9.8% |
| Static IR drop | at most 3% per rail, 2.5 mW per SRAM | VDD 0.65%, VSS 0.80% (estimate: typical-only SRAM view) |
| Bit slices | lane registers in their slices, in flow order, in the routed database | slice check passes on the ECO's DEF |
| Size | about 50,000 cells | 57,246 synthesized from the ECO's RTL, 62,352 after the ECO stage with buffers and repairs |
| Power | within 0.5 mW of release 1.1's 46.2 mW (ECO 1) | 46.26 mW on the workload at TT, 12.8 mW of it in the SRAMs (estimate) |
| ECO | on release 1.1's routed database, no cell of it moved; `frozen` judged | `frozen` passes: 173 cells added (goal at most 250), 106 removed (at most 130), 0 moved, 0 resized, 426 nets rerouted (at most 800) |
| DRC | no error beyond a stock block's | none, on the deck's 64 sampled windows |
| LVS | every pin on its net | passes |
| Slew, capacitance | Liberty limits | worst slew 0.264 ns at SS against 0.32 ns; worst load 12.7 fF against 23.0 fF |
| Equivalence | final netlist equal to the RTL | sign-off's comparison passes with 1,522 of 32,058 points on random cycles; the project's proof of the ECO's final netlist against the ECO's RTL (`make eco1-equiv-final`) is full |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.2% of branches |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 |
| Hand-off views | LEF, GDS, netlist, SS and FF timing models, SPEF, SDC | built from the ECO's database; LEF and both Liberty models committed in `views/eco1/` and equal to the rebuilt ones; GDS, netlist, SPEF and a stand-alone SDC for each mode built by `make eco1-views`, read back within 0.5 ps of the views' slacks (`make eco1-views-check`) |

## Status

Release 1.2 (commit `706e044`) is signed off. Its release run `signoff-release-12`, a
`make signoff` from a clean clone with an empty build folder beside the
locked limits, signed off release 1.1 with `signoff/ical.toml` and the ECO
with `signoff/ical_eco1.toml`, both SIGNOFF PASS, and the project's checks
passed on both routed DEFs. The release bars of the ECO's configuration
passed on the same database (run `release-check-12`, SIGNOFF PASS with 31
checks). The release notes in `doc/release.rst` describe each release,
the runs that signed it off and its known limitations, and
`doc/integration.rst` what release 1.2 changes for the chip.

Closed:

- Functional ECO 1: the estimator's lanes advance only after a counted
  block, so a gap at the same place in every rotation lengthens the epochs
  instead of holding the gain and skew loops. Every target of the ECO is
  met in run `signoff-release-12` (table above): SIGNOFF PASS of both configurations
  with `frozen` judged, +27.2 ps and +10.6 ps, SLVT 9.8%, 46.26 mW, no
  cell of release 1.1 moved, and the project's checks on the ECO's DEF.
- Release 1.1 stays buildable and signed off: `make` rebuilds its layout
  bit for bit (ECO DEF sum `99485fc29d20`) and run `signoff-release-12` signed it off
  again.
- The review of ECO 1 (`doc/design_review.rst`, Review of ECO 1) and the
  ECO's bench, model and expected data as patches in `eco/`
  (`runs/eco1-bench.rst`, `runs/eco1-model.rst`).
- Why release 1.0.1's set-up read release 1.1's final layout some 330 ps
  below sign-off: cell delay on long nets with slow edges, which that set-up
  prices as crosstalk (`runs/power-recovery.rst`, `tools/README.rst`).

Open:

- Mutant `ical_loop.v:426` is equivalent by reasoning only. The
  equivalence checker proved the mutated netlist equal to its own RTL but
  found no answer against the RTL in 2,387 s, so `make mutant-426` stays a
  listed miss (`runs/mutant-loop-426.rst`).
- Four listed misses stand in `signoff/pending` and run by
  `tb/run_bench.sh misses` or the model's tests. DR-10's stated test fails
  because its premise is wrong (skews end at 0 -6 -6 6 steps). Tones at
  multiples of an eighth of the sample rate run the skews to their limits
  (0 -19 19 19 at 1/8), so the outer loop must be frozen for them. At the
  shortest window and `STEP.SKEW` = 64, 3 of 36 random eight-tone sets
  still take a track-and-hold two steps off in the model (one of them
  three in ECO 1's), and these counts are a sample, not a bound. At the
  reset `STEP.SKEW` of 1 the skews wander, and the worst of 16 sets
  reaches 18.6 steps off at two slots. Under ECO 1 a gap whose period
  holds a whole number of periods of a strong tone biases the skew loop
  (three to four steps in the model's case).
- Under ECO 1 an input that breaks every block's 34 checked cycles closes
  no epoch, so the loops wait while it lasts (specification, ECO 1 lane
  selection).
- Sign-off's comparison of the final netlist with the RTL leaves some
  compare points to random cycles (Equivalence in the table above,
  `runs/equiv-final.rst`). The project's own proof of the same netlist is
  full.
- The gate-level simulation of the ECO bench's new runs at `+full` depth
  was not made (`runs/eco1-bench.rst`).
- No placement or floorplan change was tried for the setup paths that
  remain (the lanes' partial products and the loop sequencer's state). The
  flow has no hold repair in shift mode, and three buffers on each scan
  input stand for it (`runs/power-recovery.rst`).
- Branch coverage is 97.2%: the clock gates' hold branches can no longer
  be taken (`runs/rtl-clock-gates.rst`).
- Mutant survivors of both configurations: `ical_registers.v:175`,
  `ical_stats.v:146` and `ical_stats.v:55` (two draws) could not be
  caught by any run tried at the ports, the DISCARDS counter's bit 22
  needs about 134 million cycles (`runs/bench-mutants.rst`), and
  `ical_loop.v:426` as above. The busy-time write check cannot see a dead
  band taken early in an outer step when the three metrics share a sign.
- The views' read-back cannot time the shift-mode endpoints behind clock
  gates whose scan enable is held at 1; sign-off times them
  (`doc/integration.rst`). No mirrored or rotated copy of the block was
  routed or checked. CI runs the early sign-off, not the whole one.
- The ECO's bench takes 48.4 s at RTL on this machine (release 1.1's,
  unchanged, 39.4 s), over the 40 s that the sign-off asks for, because its
  gap runs add 17% to the cycles. The sign-off notes it and passes; its
  longest gate-level run took 31.6% of the time-out
  (`runs/signoff-release-1.2.rst`).
- CI aims at 20 minutes. Run `ci-12` took 30 min 10 s beside the release
  run's layout build, with the machine's load near twice its cores, and
  was not timed alone.
- The long runs of `make bench-long` and `make eco1-bench-long` are not in
  the sign-off's bench, so its gate-level simulation and mutant checks do
  not repeat them (`runs/bench-budget.rst`).

## Using the repository

The test command is `make check`, which CI (`.ci/run`) calls. It runs the
sign-off command's lock, design, bench, coverage and mutant checks, the
long bench runs, the reference model's tests, the layout flow through
placement with the floorplan, slice, macro and supply checks, the
equivalence of the synthesized netlist with the RTL, the early sign-off on
the placed layout, and the scan flush, four-state, Vt and reset fan-out
checks. The lock, design, bench, coverage and mutant checks run for both
configurations side by side, release 1.1's on the locked sources and the
ECO's on the patched copy, followed by the ECO model's tests. It took
30 min 10 s in a fresh clone of commit `706e044` on this machine, run beside
the release run's layout build (run `ci-12`).

`make signoff` builds every stage from a clean checkout to release 1.1's
GDS and hand-off views, then ECO 1 on that routed database and its views,
runs the whole sign-off of release 1.1 (`signoff/ical.toml`) and of the ECO
(`signoff/ical_eco1.toml`), then the project's own checks on both routed
DEFs.

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/ical/synth/` |
| `make place` | floorplan, power grid, scan swap, lane registers, placement and scan stitch |
| `make cts route final` | clock trees, routing, fill, DEF and GDS |
| `make eco` | the scripted ECO on the routed database, writing `eco.def` and `eco.gds` |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and a stand-alone SDC for each mode in `build/ical/views/` |
| `make views-check` | reads each mode's SDC back in a clean timer at SS and FF and compares the slacks (`runs/views-sdc.rst`) |
| `make handoff` | runs the read-back, then copies the LEF and both Liberty models into `views/`, where they are committed |
| `make bench` | the testbench's signed-off runs in Verilator; `tb/run_bench.sh misses` runs the listed misses |
| `make bench-long` | the two convergence runs at release 1.0's depth, which must pass (`runs/bench-budget.rst`) |
| `make stage-correlation` `make setup-split` `make flavour-trial` `make wire-rc` `make cell-causes` `make gatesim-times` | studies of a built layout and of a sign-off run: timing under each stage's wire model and each set-up, the threshold trial, wire values, added cells by cause, and the longest gate-level runs (`runs/power-recovery.rst`, `runs/bench-budget.rst`) |
| `make model` | the reference model's tests |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make checks` | scan flush, four-state simulation, Vt share and reset fan-out |
| `make equiv equiv-place equiv-final` | proofs of the synthesized, placed and final netlists against the RTL |
| `make eco1-src` | the ECO's patched copy of the RTL, bench, expected data and model in `build/ical_eco1/src/` (patches in `eco/`) |
| `make eco1` | functional ECO 1 on release 1.1's routed database: netlist update, placement of the new cells with every other cell locked, scan stitch, routing, repair and fill (`flow/eco1.tcl`, `runs/eco1-layout.rst`) |
| `make eco1-views` `make eco1-views-check` `make eco1-handoff` | the ECO's hand-off views, their read-back, and the copy of its LEF and Liberty models into `views/eco1/` |
| `make eco1-bench` `make eco1-bench-long` `make eco1-model` | the ECO's bench runs, its long runs and its model's tests on the patched copy |
| `make eco1-checks` | the project's checks on the ECO's DEF, the frozen list against the layouts and the proof of its final netlist against the ECO's RTL |
| `make mutant-426` | the proof of mutant `ical_loop.v:426` against the RTL (`runs/mutant-loop-426.rst`) |
| `make signoff` | both sign-offs and the project's own checks on both layouts |

Each stage is redone when the content of its inputs changes. `build/` may
be a link to a cache folder, and is created when it is missing.

## Tools

The project needs the `signoff` command, which is its sign-off: only its
SIGNOFF PASS is signed off. Synthesis, place and route, simulation and
equivalence use the tools listed with their versions in
[tools/README.rst](tools/README.rst), the only place that names them. The
open tools used are OpenROAD (pictures), KLayout (the GDS merge), Verilator
(the testbench, as sign-off runs it), Yosys (the reset fan-out check) and
Python 3 with NumPy and pytest (the reference model). The ASAP7 kit and
its flow platform are read from `$FLOW_HOME` and never copied.

## Documents

- `doc/specification.rst`: the specification, with the floorplan in
  `doc/floorplan.rst`
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: the review findings and where each is tested
- `doc/integration.rst`: views, placement, power, clocks, port budgets,
  modes and software notes for the chip
- `doc/release.rst`: what each release contains, the runs that sign it off
  and its known limitations
- `doc/figures_signoff.rst` and `doc/floorplan_tables.rst`: the built
  design's figures, generated from the sign-off report and the floorplan
- `runs/`: the table of runs (`runs.csv`), a record of each run that
  decided something, and the sign-off figures (`signoff.csv`)
