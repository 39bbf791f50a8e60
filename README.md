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

The picture is the routed layout after the ECO stage, from run
`signoff-eco` (see `runs/`).

**The block is not signed off.** The last whole sign-off run, `signoff-eco` on
the layout of commit `4e8eeea`, ended SIGNOFF FAIL with 26 checks passed and two failed, both now listed in `signoff/pending`. What is still open is listed
below and in `signoff/pending`.

## Targets and results

Figures are from run `signoff-eco` (layout of commit `4e8eeea`) unless the
row names another run. Timing is the sign-off command's, on extracted
parasitics with 5% OCV and the specification's uncertainties. Figures that
involve the SRAMs rest on their typical-only view, derated 50% late and 30%
early, and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +88.0 ps (SS), +313 ps (FF) | `signoff-eco` |
| Placed timing | within 5% of the period at SS after placement (WNS no worse than -44 ps) | WNS +22.6 ps, TNS 0, with scan flops, clock gates and OCV | place stage of `signoff-eco`'s flow (`runs/place-synth-aim.rst` for the change that met it) |
| AXI clock | 562.5 MHz, synchronous with the core clock, 53 ps uncertainty | timed with `clk` in the same runs, no failing path | `signoff-eco` |
| Hold | met at FF (and SS), 8 ps uncertainty | +8.8 ps (FF), +26.3 ps (SS), in `func` and `shift` | `signoff-eco` |
| Scan shift | 200 MHz, 16 chains of at most 750 flops | 14 chains of 691, one of 689, the `aclk` chain of 89; setup +739 ps; all 16 flushed in gate-level simulation | `signoff-eco` |
| Port budgets | inputs 310 ps, outputs 400 ps, AXI 890 ps | sdc and slack checks pass; port skew 11.9 ps | `signoff-eco` |
| Throughput | 8 samples per cycle, 9 GSPS | 8.0 samples per cycle, 9.0 GSPS | `signoff-eco` (bench workload) |
| Latency | at most 11 cycles, fixed | 11 in every run, spread 0 | `signoff-eco` (bench) |
| Outline | L, box about 1.3:1, south-west quarter notched | 196.56 x 151.2 um (1.30:1), notch 98.28 x 75.6 um | `signoff-eco` |
| Starting utilization | 54% of the L | 54.13% at the floorplan | `signoff-eco` (floorplan stage) |
| Pins | samples and clock on the notch, output east, AXI north | floorplan check passes on the ECO's DEF | `signoff-eco` |
| Layers | signals on M1 to M7 | routing check with M7 as top layer passes | `signoff-eco` |
| Vt mix | SLVT at most 35% of cells | 20.9% | `signoff-eco` |
| Static IR drop | at most 3% per rail, 2.5 mW per SRAM | VDD 0.95%, VSS 0.74% (estimate: typical-only SRAM view) | `signoff-eco` |
| Bit slices | lane registers in their slices, in flow order, in the routed database | slice check passes on the ECO's DEF | `signoff-eco` |
| Size | about 50,000 cells | 58,260 synthesized, 69,929 placed with buffers and repairs | `signoff-eco` |
| Power | none set | 50.6 mW on the workload at TT, 12.8 mW of it in the SRAMs (estimate) | `signoff-eco` |
| DRC | no error beyond a stock block's | 2 V0.M1.AUX.3 markers (open) | `signoff-eco` |
| LVS | every pin on its net | passes | `signoff-eco` |
| Slew, capacitance | Liberty limits | 3 pins over 0.32 ns at SS, worst 0.359 ns (open) | `signoff-eco` |
| Coverage | 90% of lines and branches | 98.0% of lines, 96.6% of branches | `signoff-eco` |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 | `signoff-eco` |

## Status

Closed:

- Bench, gate-level simulations of the synthesized and final netlists,
  coverage and mutants.
- Equivalence of the final netlist with the synthesized one and with the
  RTL, and of the synthesized and placed netlists with the RTL by the
  project's own proofs.
- Structure, crossings, constraints, exceptions, both modes at SS, TT and
  FF on extracted parasitics, clocks, power, IR drop, placement, grid,
  macros, routing and LVS.
- The project's checks on the routed DEF: slices, floorplan and chains, the
  scan flush, the four-state simulation and the Vt share.

Open:

- Three slews at the slow corner, at the ECO's buffers of `scan_out[0]`
  and `scan_out[2]`, whose output gates sit about 230 um from their pins
  (worst 0.359 ns against 0.32 ns).
- Two V0.M1.AUX.3 DRC markers whose place moves from route to route; their
  cause is not yet found.
- The review's DR-5 claim fails for a three-tone input (the skews cycle two
  steps off) and DR-10's stated test fails because its premise is wrong;
  both are listed misses run by `tb/run_bench.sh misses`.
- The hand-off views (`make views`) are built but not compared with
  committed copies, and the early sign-off, not the whole one, runs in CI.
- Five mutant survivors are argued in `runs/bench-mutants.rst` to be out of reach
  of a test at the ports, and the DISCARDS counter's bit 22 needs four
  million discards.

RTL freeze: the RTL is frozen at commit `bffc143` (the estimator set to two
slots). No RTL file has changed since, and every later change was to the
bench, the model, the constraints or the layout. A further RTL change needs
a reason from a report, a review or a failing test, named in its run record.

## Using the repository

The test command is `make check`, which CI (`.ci/run`) calls. It runs the
sign-off command's lock, design, bench, coverage and mutant checks, the
reference model's tests, the layout flow through placement with the
floorplan, slice, macro and supply checks, the equivalence of the
synthesized netlist with the RTL, the early sign-off on the placed layout,
and the scan flush, four-state and Vt checks. It took 15 minutes in a fresh
clone on this machine.
`make signoff` builds every stage from a clean checkout to the ECO's GDS and
the hand-off views, runs the whole sign-off, then the project's own checks
on the routed DEF.

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/ical/synth/` |
| `make place` | floorplan, power grid, scan swap, lane registers, placement and scan stitch |
| `make cts route final` | clock trees, routing, fill, DEF and GDS |
| `make eco` | the scripted ECO on the routed database, writing `eco.def` and `eco.gds` |
| `make views` | LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/ical/views/` |
| `make bench` | the testbench runs in Verilator; `tb/run_bench.sh misses` runs the listed misses |
| `make model` | the reference model's tests |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make checks` | scan flush, four-state simulation and Vt share |
| `make signoff` | the whole sign-off and the project's own checks |

Each stage is redone when the content of its inputs changes. `build/` may
be a link to a cache folder, and is created when it is missing.

## Tools

The project needs the `signoff` command, which is its sign-off: only its
SIGNOFF PASS is signed off. Synthesis, place and route, simulation and
equivalence use the tools listed with their versions in
[tools/README.rst](tools/README.rst), the only place that names them. The
open tools used are OpenROAD (pictures), KLayout (the GDS merge), Verilator
(the testbench, as sign-off runs it) and Python 3 with NumPy and pytest (the
reference model). The ASAP7 kit and its flow platform are read from
`$FLOW_HOME` and never copied.

## Documents

- `doc/specification.rst`: the specification, with the floorplan in
  `doc/floorplan.rst`
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: the review findings and where each is tested
- `runs/`: the table of runs (`runs.csv`), a record of each run that
  decided something, and the sign-off figures (`signoff.csv`)
