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

The picture is the routed layout of release 1.1 after the ECO stage, from
the build that run `signoff-record-11` judged. The release run
`signoff-release-11` rebuilt the same layout (commit `37e91ad`).

## Targets and results

Timing is the sign-off command's, on extracted parasitics with 5% OCV and
the specification's uncertainties. Figures that involve the SRAMs rest on
their typical-only view, derated 50% late and 30% early, and are
estimates. Every figure is from run `signoff-release-11` of release 1.1
(commit `37e91ad`), and equals that of run `signoff-record-11`. What is
still open is listed below and, for the project's own misses, in
`signoff/pending`.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +27.2 ps (SS), +335.6 ps (FF) |
| Placed timing | within 5% of the period at SS after placement (WNS no worse than -44 ps) | WNS +24.1 ps at the placement stage of the same build |
| AXI clock | 562.5 MHz, synchronous with the core clock, 53 ps uncertainty | timed with `clk`, no failing path |
| Hold | met at FF (and SS), 8 ps uncertainty | +10.6 ps (FF), +26.0 ps (SS), in `func` and `shift` |
| Scan shift | 200 MHz, 16 chains of at most 750 flops | 14 chains of 696, one of 685 and the `aclk` chain of 92, each clock net's flops together; setup +871.8 ps at SS; all 16 flushed in gate-level simulation |
| Port budgets | inputs 310 ps, outputs 400 ps, AXI 890 ps | sdc and slack checks pass; port skew 7.3 ps (`clk`), 1.3 ps (`aclk`) at SS |
| Throughput | 8 samples per cycle, 9 GSPS | 8.0 samples per cycle, 9.0 GSPS (bench workload) |
| Latency | at most 11 cycles, fixed | 11 in every run, spread 0 |
| Outline | L, box about 1.3:1, south-west quarter notched; goal: box at most 29,720 um2 | 196.56 x 151.2 um (1.30:1) = 29,719.9 um2, notch 98.28 x 75.6 um |
| Starting utilization | 54% of the L | 53.85% at the floorplan, with the outline fixed |
| Pins | samples and clock on the notch, output east, AXI north | floorplan check passes on the ECO's DEF |
| Layers | signals on M1 to M7 | routing check with M7 as top layer passes |
| Vt mix | SLVT at most 35% of cells | 9.8% |
| Static IR drop | at most 3% per rail, 2.5 mW per SRAM | VDD 0.65%, VSS 0.80% (estimate: typical-only SRAM view) |
| Bit slices | lane registers in their slices, in flow order, in the routed database | slice check passes on the ECO's DEF |
| Size | about 50,000 cells | 57,055 synthesized, 62,285 after the ECO with buffers and repairs (5,230 added, by cause in `runs/power-recovery.rst`) |
| Power | none set (release 1.1: at most 47.5 mW) | 46.2 mW on the workload at TT, 12.8 mW of it in the SRAMs (estimate) |
| DRC | no error beyond a stock block's | none, on the deck's 64 sampled windows |
| LVS | every pin on its net | passes |
| Slew, capacitance | Liberty limits | worst slew 0.256 ns at SS against 0.32 ns; worst load 12.7 fF against 23.0 fF |
| Equivalence | final netlist equal to the RTL | sign-off's comparison passes with 1,523 of 32,049 points on random cycles; the project's proof (`make equiv-final`) is full |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.2% of branches |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 |
| Hand-off views | LEF, GDS, netlist, SS and FF timing models, SPEF, SDC | LEF and both Liberty models committed in `views/` and equal to the rebuilt ones; GDS, netlist, SPEF and a stand-alone SDC for each mode built by `make views`, read back within 0.2 ps of the views' slacks |

## Status

Release 1.1 (commit `37e91ad`) is signed off. Its release run
`signoff-release-11`, a `make signoff` from a clean clone with an empty
build folder, ended SIGNOFF PASS with 30 checks passed, and so did the
release bars on the same database (run `release-check-11`). The release
notes in `doc/release.rst` describe each release, the runs that signed it
off and its known limitations.

Closed:

- The targets of release 1.1 itself, all met in run `signoff-release-11`:
  power on the workload at most 47.5 mW, at most 63,000 cells after the
  ECO, setup slack at least +25 ps at SS and hold slack at least +8 ps at
  FF in both modes (`runs/power-recovery.rst`).
- Every check of the sign-off command, with the outline goal of the locked
  limits.
- The project's checks on the routed DEF: slices, floorplan and chains, the
  scan flush, the four-state simulation, the Vt share, the reset fan-out
  check and the full proof of the final netlist against the RTL.
- The hand-off views, read back in a clean timer (`runs/views-sdc.rst`,
  `doc/integration.rst`).
- The RTL, frozen at commit `b36249c`.

Open:

- Functional ECO 1 (release 1.2) is in progress: see `doc/release.rst`.
- Three listed misses stand in `signoff/pending` and run by
  `tb/run_bench.sh misses` or the model's tests. DR-10's stated test fails
  because its premise is wrong (skews end at 0 -6 -6 6 steps). Tones at
  multiples of an eighth of the sample rate run the skews to their limits
  (0 -19 19 19 at 1/8), so the outer loop must be frozen for them. At the
  shortest window 3 of 36 random eight-tone sets still take a
  track-and-hold two steps off, and longer windows do not lower that share.
- A gap in `adc_valid` at the same place in every rotation makes every
  epoch uneven. That stops the gain and skew loops, and from the first outer
  phase on the offsets as well. The specification states it as a
  limitation, and ECO 1 removes it.
- Sign-off's comparison of the final netlist with the RTL leaves some
  compare points to random cycles (Equivalence in the table above,
  `runs/equiv-final.rst`). The project's own proof of the same netlist is
  full.
- No placement or floorplan change was tried for the setup paths that
  remain (the lanes' partial products and the loop sequencer's state). The
  flow has no hold repair in shift mode, and three buffers on each scan
  input stand for it (`runs/power-recovery.rst`).
- Branch coverage fell from 98.2% to 97.2% with the clock gates, whose
  groups' hold branches can no longer be taken (`runs/rtl-clock-gates.rst`).
- Mutant survivors: `ical_registers.v:175`, `ical_stats.v:146` and
  `ical_stats.v:55` (two draws) could not be caught by any run tried at the
  ports, and the DISCARDS counter's bit 22 needs about 134 million cycles
  (`runs/bench-mutants.rst`). The draw on the clock-gated RTL adds
  `ical_loop.v:426`, which by reasoning no run at the ports can catch,
  though no proof of it was run (`runs/rtl-clock-gates.rst`). The
  busy-time write check cannot see a dead band taken early in an outer
  step when the three metrics share a sign.
- The views' read-back cannot time the 3,999 shift-mode endpoints behind
  clock gates whose scan enable is held at 1, which OpenSTA leaves untimed.
  Sign-off times them (`doc/integration.rst`).
- No mirrored or rotated copy of the block was routed or checked.
- CI runs the early sign-off, not the whole one.
- The gate-level runs were not tried again on release 1.1 under the
  doubled load of a second gate-level check beside a whole sign-off. Alone
  in run `signoff-record-11` the longest took 17.1% of the time-out.
  Release 1.0.1's runs under that load are in `doc/release.rst`.
- The long runs of `make bench-long` are not in the sign-off's bench, so
  its gate-level simulation and mutant checks do not repeat them
  (`runs/bench-budget.rst`).

## Using the repository

The test command is `make check`, which CI (`.ci/run`) calls. It runs the
sign-off command's lock, design, bench, coverage and mutant checks, the
long bench runs, the reference model's tests, the layout flow through
placement with the floorplan, slice, macro and supply checks, the
equivalence of the synthesized netlist with the RTL, the early sign-off on
the placed layout, and the scan flush, four-state, Vt and reset fan-out
checks. It took 13 min 52 s in a fresh clone of commit `37e91ad` on this
machine (run `ci-11`).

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
| `make bench` | the testbench's signed-off runs in Verilator; `tb/run_bench.sh misses` runs the listed misses |
| `make bench-long` | the two convergence runs at release 1.0's depth, which must pass (`runs/bench-budget.rst`) |
| `make stage-correlation` | times the final layout under each stage's wire model, with the flow's and release 1.0.1's set-up (`runs/power-recovery.rst`) |
| `make setup-split` | the worst setup paths of a routed layout under release 1.0.1's set-up and sign-off's, split into clock, cells and wires (`SPLIT_BUILD`, `SPLIT_STAGE`; `runs/power-recovery.rst`) |
| `make flavour-trial` | the same layout with its RVT data cells swapped to LVT in memory, under both set-ups |
| `make wire-rc` | fits each layer's wire values to the extraction of the final layout, into `build/ical/wire_rc.tcl` |
| `make cell-causes` | the cells that each layout stage adds, by cause |
| `make gatesim-times` | the longest gate-level run of each netlist in a sign-off run, against a third of its 20-minute time-out |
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
