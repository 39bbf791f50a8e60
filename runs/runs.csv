run,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells,note
place-slots4-trial,global_place,-801,-109.6,,,,,65011,first placement at EST_SLOTS = 4 before any timing work; 113 clk flops left off the chains
place-slots4-trial,place,-356,-125.3,-25,,0,9321.6,65011,repair_design only; worst ends the statistics engines' SRAM write data and lane stages 4 and 9
place-slots2-baseline,global_place,-493.3,-26.906,,0.0987,,,,first layout at EST_SLOTS = 2 with the netlist made for the constraints as given
place-slots2-baseline,place,-194.7,-66.986,-25.8,0.0987,0,9940,59475,repair_design only; worst end SRAM write data in u_stats; cells are the synthesized count
place-synth-aim,global_place,-297.3,-8.308,,0.0984,,,,synthesis at a late derate of 1.14 and 50 ps more setup uncertainty at high effort
place-synth-aim,repair_design,-244.3,-42.612,,0.0984,,,,after repair_design and legalization
place-synth-aim,place,19.4,0.000,-28.8,0.0984,0,9856,64686,repair_timing -setup added to placement; SLVT 19.7% of cells; kept
place-stats-pipe,global_place,-412.2,-45.933,,0.0992,,,,as place-synth-aim with the engine's SRAM port registered in rtl/ical_stats.v
place-stats-pipe,place,16.7,0.000,-28.0,0.0992,0,10266,68424,add and saturation still in one stage; more repair and area; RTL change withdrawn
backend-trial,cts,-2.0,-0.0085,-49.9,,,,,clock trees on the 4-slot trial placement; SRAM gates sized and moved up the tree
backend-trial,route,-7.7,,-10.1,251,0,11385,79725,router's reading after two rounds of routed repair; sign-off read setup +81.7 ps SS and hold +1.9 ps FF; electrical failed on 80 unbuffered inputs
signoff-first,signoff,101.5,0,-52.6,0,1,10023,67805,"whole sign-off of the first routed 2-slot layout; FAIL on input hold, scan_en slew, port buffers, one V0 marker, IR feed points and the renamed bench run"
signoff-second,signoff,92.8,0,-40.7,0,0,10100,68855,whole sign-off; func hold met (+24.8 SS +5.3 FF); 2 shift hold ends; 11 scan_en slews; 24 unbuffered ports; mutants 25 of 30
signoff-eco-first,signoff,82.2,0,-9.1,0,1,10147,69910,first ECO; ports buffered; 1 shift hold end; 14 scan_en slews; mutants 25 of 30 on the older bench
signoff-eco,signoff,88.0,0,8.8,0,2,10161,69929,ECO with strong port buffers and scan input padding; 26 checks pass; 3 slews at the scan_out buffers and 2 V0.M1.AUX.3 markers open
fixes-scan-route,signoff,92.6,0,13.3,,0,,71543,scan_out gates at their pins and routing above M1; --only slack and electrical and --only drc; 0 slews over at SS (worst 0.304 ns in the scan_en tree); no V0.M1.AUX.3 marker
signoff-review2,signoff,77.2,0,8.0,0,0,10171,70335,"whole sign-off after the second review: retimed resets and gain reference in the RTL, scan output gates at their pins and routing above M1; SIGNOFF PASS with 28 checks"
signoff-review2b,signoff,77.2,0,8.0,0,0,10171,70335,the same layout with the resets run sweeping the core reset across a write and a read handshake; SIGNOFF PASS with 28 checks; coverage 99.0/98.2%; mutants 27 of 30 and 18 of 20
signoff-metric,signoff,82.2,0,8.4,0,0,10209,70006,whole sign-off on the gap-total skew metric (RTL of daacea3); 27 checks pass; design fails with 16 bench runs against 12; figures written by --record
signoff-metric2,signoff,82.2,0,8.4,0,0,10209,70006,the same layout with the bench grouped into 12 runs; SIGNOFF PASS with 29 checks; coverage 99.1/98.2%; mutants 27 of 30 and 18 of 20; place WNS +12.1 ps
signoff-views,signoff,82.2,0,8.4,0,0,10209,70006,committed LEF and Liberty views under the rebuilt check; abstract freed above M7; timing models still written with no wires; SIGNOFF PASS with 30 checks
signoff-views2,signoff,82.2,0,8.4,0,0,10209,70006,timing views written on sign-off's extractor and timer; SIGNOFF PASS with 30 checks; figures equal to signoff-metric2
corr-before,signoff,64.3,0,7.3,,,,69787,"main's build of 459fcb3 judged with --only timing,power; electrical fails on 8 scan_en slews at SS (0.379 ns); ECO repaired on placement estimates and added 1546 hold buffers"
corr-timing,signoff,64.3,0,8.5,,,,68626,"final and ECO stages timed on the open extractor's SPEF with the sign-off aim off; ECO adds 383 hold buffers; --only timing,power with 9 passed; worst slew 0.271 ns at SS; power 50.63 mW"
signoff-closure,signoff,64.3,0,8.5,0,0,10107,68626,whole make signoff at 982d0c6 with --record; outline at the locked box; routed stages timed on sign-off's extractor; SIGNOFF PASS with 29 checks; project checks and equiv-final pass
signoff-release,signoff,64.3,0,8.5,0,0,10107,68626,make signoff from a clean clone of 170d466 with an empty build folder; SIGNOFF PASS with 29 checks; record 20 of 20; DEF equal to signoff-closure's; project checks pass
release-check,signoff,64.3,0,8.5,0,0,10107,68626,signoff run --release on the database of signoff-release; SIGNOFF PASS with 29 checks; record 20 of 20
gatesim-idle,gatesim,,,,,,,68626,--only gatesim on the shortened bench at 1489b2d with nothing else running; 24 of 24 passed in 919 s; longest loop_skew 248.2 s synthesized and 250.0 s final (20.8% of the time-out)
signoff-release-101,signoff,64.3,0,8.5,0,0,10107,68626,make signoff from a clean clone of 0bb538e beside the locked limits with an empty build folder; SIGNOFF PASS with 30 checks; lock judged; record 20 of 20; DEF equal to release 1.0's; bench 25.4 s; project checks pass
gatesim-load,gatesim,,,,,,,68626,--only gatesim beside the whole sign-off of signoff-release-101; 24 of 24 passed in 1433 s; longest loop_skew 378.5 s synthesized and 502.2 s final (41.8% of the time-out)
release-check-101,signoff,64.3,0,8.5,0,0,10107,68626,signoff run --release on the database of signoff-release-101; SIGNOFF PASS with 30 checks; record 20 of 20; bench 22.8 s; longest gate-level run 251.3 s
corr-release101,final,64.0,,4.3,,,,68626,make stage-correlation on release 1.0.1's final layout; the sign-off aim read setup -74.0/-57.4/-3.7 ps on placement/global-route/SPEF wires and the plain timer +54.7/+57.9/+64.0 ps; fitted wire values +55.8/+58.0 ps
pr-aim,eco,43.2,0,8.8,,,,64324,"trial: sign-off aim off in every step and fitted wire values; --only timing,power; 49.56 mW"
pr-setup,eco,29.8,0,9.5,,,,62903,"trial: global placement keeps no buffers of its own and repairs before routing aim at 5 ps; --only timing,power; 49.50 mW"
pr-tree,eco,31.4,0,11.9,,,,62933,"trial: pr-setup with the tree at 70 ps slew and clusters of 30 sinks within 50 um; --only timing,power; 49.31 mW; clock slew 49.3 ps at TT"
pr-vt,eco,28.2,0,9.5,,,,62903,"trial: pr-setup's ECO layout with 13127 threshold swaps on its extracted wires; --only timing,power; 48.92 mW; SLVT 6.8%"
pr-gates,eco,30.0,0,5.9,,,,62704,"trial: clock-gated RTL with pr-setup's flow; --only timing,power; 46.87 mW; hold 5.9 ps in shift mode from scan_in[14] into a gated flop"
pr-scan,eco,6.8,0,9.8,,,,62243,"trial: chains grouped by clock net and the tree of pr-tree with threshold swaps in the ECO; --only timing,power; 46.05 mW; setup lost to the ECO's new routes"
pr-route-vt,eco,26.1,0,10.6,,,,62284,"trial: threshold swaps on the global routes and three scan input buffers; ECO setup margin 28 ps; --only timing,power; 46.16 mW"
pr-final,eco,27.2,0,10.6,,,,62285,"trial: pr-route-vt with an ECO setup margin of 32 ps; --only timing,power; 46.16 mW; the layout that main builds (ECO DEF sum 99485fc29d20)"
signoff-record-11,signoff,27.2,0,10.6,0,0,9634,62285,whole make signoff with --record on main's build of release 1.1's RTL and flow; SIGNOFF PASS with 29 checks (record written not compared); 46.16 mW; coverage 99.1/97.2%; mutants 26 of 30 and 18 of 20; longest gate-level run 205.2 s (17.1%); project checks pass
signoff-release-11,signoff,27.2,0,10.6,0,0,9634,62285,make signoff from a clean clone of 37e91ad beside the locked limits and bench with an empty build folder; SIGNOFF PASS with 30 checks; lock judged; record 20 of 20; DEF equal to main's build (99485fc29d20); bench 25.9 s; longest gate-level run 225.4 s (18.8%); project checks pass
release-check-11,signoff,27.2,0,10.6,0,0,9634,62285,signoff run --release on the database of signoff-release-11; SIGNOFF PASS with 30 checks; record 20 of 20; bench 31.6 s; longest gate-level run 193.9 s (16.2%)
ci-11,ci,,,,,,,,.ci/run on 37e91ad in a fresh clone with an empty home; make check passed in 832 s
mutants-11,signoff,,,,,,,,signoff run signoff/ical.toml --only mutants on release 1.1's RTL; 26 of 30 and 18 of 20; survivor 29 is ical_loop.v:426 position == 4'd15 stuck at 1 in the logic of sum2 (runs/mutant-loop-426.rst)
eco1-run1,eco,-286.2,,,,,,,ECO trial: the whole patched synthesis taken onto release 1.1's database with no repair; 202 cells in and 117 out; setup at SS on the new select logic (runs/eco1-layout.rst)
eco1-run2,eco,-14.8,,,,,,,ECO trial: as eco1-run1 with repair on the global routes and start cells held; 270 cells in over the goal of 250 (runs/eco1-layout.rst)
eco1-run3,eco,27.2,0,10.6,,0,9638,62352,ECO stage as committed: release 1.1's netlist with the changed cones; 173 cells in; 106 out; none moved; ECO DEF sum 874940533ac9
eco1-part,signoff,27.2,0,10.6,0,0,9638,62352,signoff run signoff/ical_eco1.toml --only all but bench; coverage; mutants; gatesim; rebuilt; goals; faults and record on eco1-run3; size and equiv failed only while the views build remade the synthesized netlist; 46.26 mW
eco1-equiv,signoff,,,,,,,,signoff run signoff/ical_eco1.toml --only size;equiv on eco1-run3; both passed (synth_cells 57246)
eco-bench,signoff,,,,,,,,signoff run signoff/ical_eco1.toml --only lock;design;bench;coverage;mutants on the ECO's patched copy; bench 16.7 s; coverage 99.06/97.23%; mutants 26 of 30 and 18 of 20 (runs/eco1-bench.rst)
mutant-426-bad,equiv,,,,,,,,make mutant-426 with tests/mutants/loop_426_whole.patch (bad input); failed as it must: not equivalent in 3 s
mutant-426,equiv,,,,,,,,make mutant-426 with budget 3600 s; the mutated netlist equals its own RTL in 2 s; against the RTL no answer after 2387 s (exit 2); listed miss (runs/mutant-loop-426.rst)
signoff-record-12,signoff,27.2,0,10.6,0,0,9638,62352,signoff run signoff/ical_eco1.toml --record on main's build of ECO 1; SIGNOFF PASS with 30 checks (record written not compared); frozen judged: 173 added; 106 removed; 0 moved; 0 resized; 426 nets rerouted; 46.26 mW; coverage 99.1/97.2%; mutants 26 of 30 and 18 of 20; bench 47.2 s under the load of a views build and two proofs; project ECO checks pass
eco1-views-check,views,27.2,,10.6,,,,,make eco1-views-check on main's build of ECO 1: each mode's hand-off SDC read back in a clean timer at SS and FF; every slack within 0.5 ps of the views report and sign-off (func FF setup 335.5 against 336.0); pass
ci-12,ci,,,,,,,,.ci/run on 706e044 in a fresh clone with an empty home; make check passed in 1810 s beside the layout build of signoff-release-12 (load near 27 on 15 cores); both configurations' lock; design; bench; coverage and mutants passed
signoff-release-12,signoff,27.2,0,10.6,0,0,9638,62352,"make signoff from a clean clone of 706e044 beside the locked limits, RTL and bench with an empty build folder; release 1.1: SIGNOFF PASS with 30 checks, record 20 of 20, DEF 99485fc29d20; ECO 1: SIGNOFF PASS with 31 checks, frozen judged, record 20 of 20, DEF 874940533ac9; project checks pass on both; 2 h 58 min 47 s; ECO bench 48.4 s (release 1.1's 39.4 s); longest gate-level runs 350.3 s and 378.9 s"
release-check-12,signoff,27.2,0,10.6,0,0,9638,62352,"signoff run signoff/ical_eco1.toml --release on the database of signoff-release-12; SIGNOFF PASS with 31 checks, lock and frozen judged, record 20 of 20; bench 44.6 s; longest gate-level run 340.0 s (28.3%)"
rebuild-13,eco,27.1,0,10.6,0,0,,62352,"make eco views eco1-src eco1 eco1-views on a new machine with an empty build folder in 39 min 16 s at 8 threads; release 1.1's ECO DEF 99485fc29d20 and ECO 1's 874940533ac9, both bit for bit"
eco2-bench,bench,,,,,,,,"the ECO 2 bench's three withdrawn-access tests: withdrawn_swap and withdrawn_shadow fail on release 1.2's RTL and pass on ECO 2's; withdrawn_stat passes on both and fails on a register block that ignores the AXI reset (runs/eco2-bench.rst)"
sram-checks-12,signoff,8.5,,7.3,,,,,"make sram-checks on release 1.2's routed layout in func mode: worst SRAM input setup at SS +33.5 ps without the check derate and +8.5 ps with it; hold at FF +22.3 and +7.3 ps; release 1.1 alike (runs/eco2-sram-derate.rst)"
eco2-run1,eco,-52.5,,7.4,,0,,,"ECO 2 stage with the patched netlist from ECO 1's synthesis: the netlist update gave up on 4 nets of the loop controller and rebuilt 36 of its gates; loop path -49.7 ps; aclk core reset to u_axi.toggle -14.2 ps; 68 hold buffers on SRAM input nets (runs/eco2-layout.rst)"
eco2-run2,eco,27.1,0,7.3,,0,,,"patched netlist from release 1.2's layout netlist: 18 cells in; 8 out; 44 nets; 103 flavour swaps on SRAM input paths; hold at u_sram0 wd_in[0] left at +7.3 ps"
eco2-run3,eco,27.1,0,7.3,,0,,,"slower flavours on the short path into wd_in[0]: both swaps refused for setup"
eco2-run4,eco,27.1,0,9.2,,0,,62364,"the short path's nets free for hold repair: 2 hold buffers; 20 cells in; 8 out; the ECO's layout"
signoff-eco2-1,signoff,27.2,0,9.2,0,0,9639,62364,"whole signoff run signoff/ical_eco2.toml on eco2-run4: SIGNOFF FAIL on design (15 bench runs; at most 12) and record (no rows yet); the other 29 checks passed"
signoff-record-13,signoff,27.2,0,9.2,0,0,9639,62364,"signoff run signoff/ical_eco2.toml --record on main's build of ECO 2; SIGNOFF PASS with 30 checks (record written not compared); frozen judged: 20 added; 8 removed; 0 moved; 103 resized; 51 nets rerouted; 46.26 mW; mutants 26 of 30 and 18 of 20; project ECO checks pass"
eco2-views-check,views,27.2,,9.2,,,,,"make eco2-handoff on main's build of ECO 2: each mode's hand-off SDC (with the SRAM check derate) read back in a clean timer at SS and FF within 1 ps of the views report; pass"
signoff-release-13,signoff,27.2,0,9.2,0,0,9639,62364,"make signoff from a clean clone of efe050b beside the locked limits, RTL and bench with an empty build folder; release 1.1: SIGNOFF PASS with 30 checks, record 20 of 20, DEF 99485fc29d20; release 1.2: SIGNOFF PASS with 31 checks, frozen judged, record 20 of 20, DEF 874940533ac9; ECO 2: SIGNOFF PASS with 31 checks, frozen judged, record 20 of 20, DEF 68dfa15603f4; project checks pass on the three; 1 h 56 min 7 s"
release-check-13,signoff,27.2,0,9.2,0,0,9639,62364,"signoff run signoff/ical_eco2.toml --release on the database of signoff-release-13; SIGNOFF PASS with 31 checks, lock and frozen judged, record 20 of 20; bench 19.9 s; longest gate-level run 102.0 s (8.5%)"
ci-13,ci,,,,,,,,".ci/run on f4e7fbb in a fresh clone with an empty home, alone on the machine; make check passed in 14 min 44 s; lock, design, bench, coverage and mutants of release 1.1 and ECO 1 and lock, design and bench of ECO 2 passed"
