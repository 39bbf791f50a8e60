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

The picture is the routed layout of release 1.3: functional ECO 2 on
release 1.2's routed database, from the build that run `signoff-record-13`
judged. The release run `signoff-release-13` rebuilt the same layout (commit `efe050b`).

## Targets and results

Timing is the sign-off command's, on extracted parasitics with 5% OCV and
the specification's uncertainties. Figures that involve the SRAMs rest on
their typical-only view and are estimates. In release 1.3 that view's
delays are derated 50% late and 30% early, and its setup and hold times
50% and 30% longer. Releases 1.1 and 1.2 derate the delays alone, so their
SRAM checks were timed at the typical setup and hold times. Under the
corrected constraints the worst SRAM input slack of release 1.2 is +8.5 ps
of setup at SS and +7.3 ps of hold at FF (run record SRAM check derate).
Every figure is from run `signoff-release-13` of release 1.3 (commit
`efe050b`), the ECO's sign-off with `signoff/ical_eco2.toml`, and equals
that of run `signoff-record-13`. What is still open is listed below and,
for the project's own misses, in `signoff/pending`.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +27.2 ps (SS), +336.0 ps (FF), with the SRAM check derate |
| Placed timing | within 5% of the period at SS after placement (WNS no worse than -44 ps) | WNS +24.1 ps at the placement stage of release 1.1, which both ECOs build on |
| AXI clock | 562.5 MHz, synchronous with the core clock, 53 ps uncertainty | timed with `clk`, no failing path |
| Hold | met at FF (and SS), 8 ps uncertainty | +9.2 ps (FF), +26.0 ps (SS), in `func` and `shift`, with the SRAM check derate |
| Scan shift | 200 MHz, 16 chains of at most 750 flops | 12 chains of 696, one each of 697, 698 and 685, and the `aclk` chain of 92, each clock net's flops together; setup +871.9 ps at SS; all 16 flushed in gate-level simulation |
| Port budgets | inputs 310 ps, outputs 400 ps, AXI 890 ps | sdc and slack checks pass; port skew 7.4 ps (`clk`), 1.3 ps (`aclk`) at SS |
| Throughput | 8 samples per cycle, 9 GSPS | 8.0 samples per cycle, 9.0 GSPS (bench workload) |
| Latency | at most 11 cycles, fixed | 11 in every run, spread 0 |
| Outline | L, box about 1.3:1, south-west quarter notched; goal: box at most 29,720 um2 | 196.56 x 151.2 um (1.30:1) = 29,719.9 um2, notch 98.28 x 75.6 um |
| Starting utilization | 54% of the L | 53.85% at release 1.1's floorplan, with the outline fixed |
| Pins | samples and clock on the notch, output east, AXI north | floorplan check passes on the ECO's DEF; pins and their order unchanged from release 1.1 |
| Layers | signals on M1 to M7 | routing check with M7 as top layer passes |
| Vt mix | SLVT at most 35% of cells | 9.9% |
| Static IR drop | at most 3% per rail, 2.5 mW per SRAM | VDD 0.65%, VSS 0.80% (estimate: typical-only SRAM view) |
| Bit slices | lane registers in their slices, in flow order, in the routed database | slice check passes on the ECO's DEF |
| Size | about 50,000 cells | 57,738 synthesized from ECO 2's RTL, 62,364 after the ECO stage with buffers and repairs |
| Power | within 0.5 mW of release 1.2's 46.26 mW (ECO 2) | 46.26 mW on the workload at TT, 12.8 mW of it in the SRAMs (estimate) |
| ECO | on release 1.2's routed database, no cell of it moved; `frozen` judged | `frozen` passes: 20 cells added (goal at most 100), 8 removed (at most 50), 0 moved, 103 resized in place to faster flavours (at most 130), 51 nets rerouted (at most 300) |
| DRC | no error beyond a stock block's | none, on the deck's 64 sampled windows |
| LVS | every pin on its net | passes |
| Slew, capacitance | Liberty limits | worst slew 0.264 ns at SS against 0.32 ns; worst load 12.7 fF against 23.0 fF |
| Equivalence | final netlist equal to the RTL | sign-off's comparison passes with 1,523 of 32,058 points on random cycles; the project's proof of the ECO's final netlist against the ECO's RTL (`make eco2-equiv-final`) is full |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.2% of branches |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 |
| Hand-off views | LEF, GDS, netlist, SS and FF timing models, SPEF, SDC | built from ECO 2's database; LEF and both Liberty models committed in `views/eco2/` and equal to the rebuilt ones; GDS, netlist, SPEF and a stand-alone SDC for each mode, with the SRAM check derate, built by `make eco2-views`, read back within 1 ps of the views' slacks (`make eco2-views-check`) |

## Status

Release 1.3 (commit `efe050b`) is signed off. Its release run
`signoff-release-13`, a `make signoff` from a clean clone with an empty
build folder beside the locked limits, signed off release 1.1 with
`signoff/ical.toml`, release 1.2 with `signoff/ical_eco1.toml` and
functional ECO 2 with `signoff/ical_eco2.toml`, each SIGNOFF PASS, and
the project's checks passed on the three routed DEFs. The release bars of
ECO 2's configuration passed on the same database (run `release-check-13`,
SIGNOFF PASS with 31 checks, bench 19.9 s at RTL against the 40 s budget,
longest gate-level run 8.5% of the time-out).
The release notes in `doc/release.rst` describe each release, the runs
that signed it off and its known limitations, and `doc/integration.rst`
what release 1.3 changes for the chip.

Closed:

- Functional ECO 2: the AXI slave takes an access only while its valids
  are still high at the edge after its ready outputs rose, so an access
  withdrawn in an AXI reset is no longer carried out (a withdrawn swap
  moved `STATUS.GENERATION` by 2). Both modes now derate the SRAM's setup
  and hold times as well as its delays. Every target of the ECO is met in
  run `signoff-release-13` (table above): SIGNOFF PASS of the three
  configurations with `frozen` judged, +27.2 ps and +9.2 ps with the SRAM
  check derate, SLVT 9.9%, 46.26 mW, no cell of release 1.2 moved, and the
  project's checks on the ECO's DEF.
- Releases 1.1 and 1.2 stay buildable and signed off: `make` rebuilds their
  layouts bit for bit (ECO DEF sums `99485fc29d20` and `874940533ac9`) and
  run `signoff-release-13` signed both off again. Their SRAM checks were
  timed without the check derate (see above).
- CI within its 20-minute aim: 14 min 44 s for the three configurations
  (run `ci-13`).
- The documents' corrections: the loop controller's longest run (652
  cycles), the conditions of the skew-hold counts and the hold at the reset
  `STEP.SKEW`, the differentiator's gain in the skew nulls, which runs
  write the shadow set, when `SCHEDULE` is read, saturating totals, when
  `STATUS.EPOCH` moves, `STAT_HIGH` after an AXI reset, and the mode of the
  timing models.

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
- Mutant survivors of the configurations: `ical_registers.v:175`,
  `ical_stats.v:146` and `ical_stats.v:55` (two draws) could not be
  caught by any run tried at the ports, the DISCARDS counter's bit 22
  needs about 134 million cycles (`runs/bench-mutants.rst`), and
  `ical_loop.v:426` as above. The busy-time write check cannot see a dead
  band taken early in an outer step when the three metrics share a sign.
- The views' read-back cannot time the shift-mode endpoints behind clock
  gates whose scan enable is held at 1; sign-off times them
  (`doc/integration.rst`). No mirrored or rotated copy of the block was
  routed or checked. CI runs the early sign-off, not the whole one.
- The `STAT_LOW` part of ECO 2's withdrawn-access test passes on release
  1.2 as well, whose core already drops that read, so only the swap and
  `SHADOW` parts tell the releases apart (`runs/eco2-bench.rst`). Each
  access is withdrawn at one place between two edges.
- Releases 1.1 and 1.2 keep their constraints, so their SRAM input
  slacks with the check derate, +8.5 ps of setup and +7.3 ps of hold, stay
  under the block's +25 ps and +8 ps.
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
checks. The lock, design, bench, coverage and mutant checks run for
release 1.1 on the locked sources and for ECO 1 on its patched copy, and
the lock, design and bench checks for ECO 2 on its copy, side by side,
followed by both ECO models' tests. It took 14 min 44 s in a fresh clone
of commit `f4e7fbb` with an empty home, alone on this machine (run
`ci-13`), within the 20 minutes aimed at.

`make signoff` builds every stage from a clean checkout to release 1.1's
GDS and hand-off views, then ECO 1 on that routed database and its views,
then ECO 2 on ECO 1's routed database and its views, runs the whole
sign-off of release 1.1 (`signoff/ical.toml`), of ECO 1
(`signoff/ical_eco1.toml`) and of ECO 2 (`signoff/ical_eco2.toml`), then
the project's own checks on the three routed DEFs.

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
| `make eco2-src` `make eco2` | ECO 2's patched copy on top of ECO 1's (patches in `eco/eco2/`), and ECO 2 on release 1.2's routed database: netlist update from the layout's own netlist, faster flavours on the SRAM's write paths, hold repair, routing and fill (`flow/eco2.tcl`, `runs/eco2-layout.rst`) |
| `make eco2-views` `make eco2-views-check` `make eco2-handoff` `make eco2-bench` `make eco2-model` `make eco2-checks` | as for ECO 1, for ECO 2, with the views in `views/eco2/` |
| `make sram-checks` | the worst SRAM input slacks of a routed layout with and without the SRAM check derate (`SRAM_CHECKS_BUILD`, release 1.2's by default; `runs/eco2-sram-derate.rst`) |
| `make mutant-426` | the proof of mutant `ical_loop.v:426` against the RTL (`runs/mutant-loop-426.rst`) |
| `make signoff` | the three sign-offs and the project's own checks on the three layouts |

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
