# Galago-IVTC

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
encoder. It takes fields n, n-1 and n-2 of 10-bit luma on one AXI4-Stream,
scores combing and a motion-compensated field difference in 32 regions, locks
3:2 and 2:2 cadence over ten fields, and sends the weaver a 33-entry weave map
for every field. Configuration and status travel on a daisy-chained register
ring with its own 25 MHz clock. The core runs at 81 MHz on sky130hd, as one
flat block with seven SRAM macros.

![Routed layout, run r7 (cells only, fill in green)](runs/img/r7_routed.png)

The whole `signoff run` on run r7 ends in **SIGNOFF PASS**: all 29 groups
pass at the specification's limits, with DRC, LVS, clocks, slack in both
modes at every corner, slew, load and fanout, IR drop, power, equivalence,
the bench, coverage and mutants among them (run r6 before it passed too).
Run r7 rebuilt the tree from the r3 placement with a step that balances
the port registers and the register spread (delay chains above late
registers taken out, stages added above early ones) and clones moved beside
lone far registers, then routing, fill and GDS. Of the project's own
checks, two still miss their bars: net-capacitance and post-CTS slack
correlation, listed under Open and in `signoff/pending` as the project's own
rows.

## Targets and results

Figures come from the runs named, on the files of the commit named (runs are
recorded in `runs/runs.rst`). Run r7 ran on the flow inputs of 9750c74 from
the placement of r3 (placement inputs unchanged since af6b851); its whole
sign-off run (`--record`) ran on that database with the configuration of
7eae5fe, which changed no flow input, and the own checks ran beside it on the
same database.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | WNS >= 0 at 12.35 ns | +0.664 ns routed and extracted, both modes, `signoff` slack 45 of 45 items | r7, 9750c74 |
| Hold | >= 0 | +0.097 ns routed and extracted (fast corner, `u_cadence.captured[15]` into a scan input of the search array), `signoff` slack | r7, 9750c74 |
| Line throughput (`bench_line_cycles`) | at most 1,920 cycles | 1,920 | r7 sign-off run, 7eae5fe |
| Map latency (`bench_map_latency_cycles`) | at most 4,000 cycles | 387 | r7 sign-off run, 7eae5fe |
| Starting utilization (cells, taps, macros) | 46% | 46% | r3, af6b851 (same placement in r7) |
| Placed cells | about 36,000 planned | 43,390 at `SEARCH_WIDTH` 25 (41,387 synthesized); 54,122 at 33. Runs r3 to r7: 41,156 synthesized; 47,502 placed at sign-off in r7 | p2, 23d5d48; p1, 74a6227; r7 sign-off run |
| Scan chains | 7 on `core_clk` within 10%, 1 on `ring_clk` | 636 to 637 flops, ring chain 276, shift simulation of the final netlist passes | r7, 9750c74 |
| Global route overflow, met1 to met4 | 0 | 0 (2,096,082 um) | r7, 9750c74 |
| Detailed route | no violation | 0 violations, 0 antenna nets | r7, 9750c74 |
| Slew, load, fanout (`signoff` electrical) | Liberty and SDC limits | every item passes | r7 sign-off run, 7eae5fe |
| Port-register clock arrival | within 0.5 ns of the mean at every corner | 0.150 ns at ss, 0.085 at tt, 0.058 at ff, none of 117 over (r4: 0.598 ns, 36 over) | r7 sign-off run, 7eae5fe |
| Clock-pin slew at tt | at most 150 ps | 141 ps, no pin over (r4: 163 ps on 2 pins) | r7 sign-off run, 7eae5fe |
| Static IR drop | 3% per rail | 0.219% (3.94 mV) on VPWR, 0.215% on VGND, fed at the met5 strap ends | r7 sign-off run, 7eae5fe |
| DRC, LVS | clean | DRC 0 violations (236 KLayout rules), LVS clean (46,745 nets) | r7 sign-off run, 7eae5fe |
| Power, workload at tt | reported | 80.1 mW (47.6 mW in the SRAMs) | r7 sign-off run, 7eae5fe |
| Idle standard-cell power | at most 15% of full load | 5.71% (1.833 mW idle, 32.127 mW load), final netlist with SPEF, `scripts/idle_power.py` | r7, 9750c74 |
| SRAM capture margin (SR-1) | >= 0 | 0.848 ns worst (slow, `u_region_stats.u_sram`) | r7, 9750c74 |
| Clock skew, own clock report at ss | project bars: 0.5 ns over the registers, 0.3 ns port-register spread | 0.490 ns on `core_clk`; port spread 0.280 ns on `core_clk`, 0.150 on `ring_clk` (r6: 0.585, 0.500, 0.355) | r7, 9750c74 |
| Net capacitance, global route against extracted | within 10% for 90% of nets over 100 um | 39.3% (miss) | r7, 9750c74 |
| Post-CTS slack of the 100 worst endpoints against routed | within 0.4 ns | 65 of 100 beyond, mean -0.426 ns (miss) | r7, 9750c74 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20, three survivors listed in `doc/verification.rst` | r7 sign-off run, 7eae5fe |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches (480 of 482) | r7 sign-off run, 7eae5fe |

## Closed and open

RTL freeze is declared at 387d3c8. The last RTL changes were made there, each
for a finding: the statistics capture register loads in every cycle, so that
synthesis gives it no clock gate (SR-1), and the root gates' enable registers
are kept apart, since synthesis had merged the field and search enables into
one flop (DR-2). Later RTL changes need a reason from a report, a review or a
failing test. Runs r4 to r7 changed no RTL.

Closed:

- The interface, plan, microarchitecture, integration and verification
  documents in `doc/`, the design review table with every DR and SR row, and
  the stage setup margins, derived in the specification.
- The reference model (`model/`), which generates the ten bench scenarios in
  `tests/cases/`, and its self-test (68 checks).
- Constraints for both modes, the generated technology set-up with the per-layer
  RC fitted to OpenRCX extraction of r2 (`scripts/rc_fit.py`; a refit on r7
  changes the metal layers by at most 2.3% and the vias by at most 2.7%, and
  was not applied), synthesis,
  floorplan, power grid, scan flops, placement and scan stitching.
- The clock tree with the root gates and their enable flops at the core
  centre, the clock-net repair after it (`flow/clock_nets.tcl`, with clones
  moved beside lone far registers), the port-register and register-spread
  step (`flow/port_skew.tcl`: delay buffers taken out above late registers,
  stages added above early ones), SRAM input and output buffers, port
  buffers beside their ports, global and detailed routing, antenna repair
  with the drivers of diode-laden nets sized up, fill and GDS (run r7).
- The whole sign-off run of r7: `SIGNOFF PASS`, 29 groups passed, none
  pending (`runs/r7/signoff_whole.txt`); run r6 passed the same way. The
  clocks misses of r4 (port registers 0.598 ns from their mean, two clock
  pins at 163 ps) are closed.
- Own checks on r7: four-state simulation, scan shift through all eight
  chains, SRAM capture skew (SR-1), idle power and the clock report (register
  skew and port spreads at both corners) pass.
- `make signoff` as one command from a clean clone of 4f998a2 rebuilt run
  r6 in 136 minutes, to the same figures in the sign-off run and the own
  checks (`runs/runs.rst`). Its verdict failed only on that commit's stale
  clocks pending row and its record of r4's figures, both replaced since.

Open:

- The own checks that miss their bars (excerpts in `runs/r7/`, rows in
  `signoff/pending`):

  | Check | Bar | r7 result |
  |---|---|---|
  | Net capacitance, global route against OpenRCX | 90% of nets over 100 um within 10% | 39.3% within, median error 13.6%: FAIL |
  | Setup slack, 100 worst endpoints after the tree against routed | each within 0.4 ns | 65 beyond, mean offset -0.426 ns: FAIL |

  Global routing gives a net 8% more length than detailed routing at the
  median and 32% more at the 90th percentile (r2), so no layer RC table can
  bring 90% of nets within 10%. On the worst slack-correlation paths the
  placement estimate puts 25 to 55% less load on high-fanout nets than
  extraction (r6), since the layer RC was fitted over routed lengths; a fit
  of the placement-stage RC against placement-estimated lengths changes the
  technology set-up and every stage from synthesis, and has not been tried.
- The clock report passes with little room on r7: register skew 0.490 ns
  (bar 0.5) and port spread 0.280 ns (bar 0.3); routing widened both from the
  tree step's estimate. Run r7 has not been rebuilt from a clean clone (r6
  was).
- The ECO round (`make eco`) is written but does not work: on the r3
  database its detailed route began from 58,714 violations that did not
  fall, then stopped with DRT-1231. It is not in the sign-off chain, and runs
  r6 and r7 needed no ECO.
- A repair of slew and load after antenna repair in global routing stops with
  EST-0104 in this OpenROAD, and `repair_design` at a 50% slew margin
  crashed (a stack overflow in the timer's levelization) or stalled, so the
  diode load is handled by sizing up drivers directly.
- Three mutants survive the bench (`doc/verification.rst`, Surviving
  mutants): two change only the reset-to-ready cycle count, which the
  interface document does not fix, and one is argued equivalent at the ports
  without a formal proof.
- The soft region guide for the search array is not applied: global placement
  diverges (GPL-0304, GPL-0305, GPL-0307) with every region type that this
  OpenROAD offers.

## Using the repository

You need the tools of this machine kind: `signoff` (the project's sign-off
command, required), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and the sky130A PDK with
sky130_sram_macros in `$PDK_ROOT`.

The test command is `bash .ci/run`. It runs the reference model's
self-test, `signoff run signoff/galago_ivtc.toml --only
lock,design,bench,coverage,mutants`, the flow through placement,
`signoff run --early` on the placed database, and the floorplan and scan check.
It passed in 32 minutes with `CI_THREADS=8` on a fresh clone of ef4d5cb,
with an empty `HOME`, and in 24 minutes with `CI_THREADS=6` on 0e15b5f,
beside other runs (`CI_THREADS` sets the count, 8 by default). It does not run the clock tree, routing or the whole sign-off run,
which `make signoff` does. In run r7 the stages took: the tree 9 minutes on
6 threads, global routing 7 and detailed routing 39 on 7 threads, finishing
4, and the whole sign-off run 44 on 8 threads, with the own checks beside it
(about 18 minutes); `make signoff` from a clean clone took 136 minutes for
r6, beside other runs. The Makefile pins the thread counts of r6 and r7
(`NUM_CORES` 8, `CTS_CORES` 6, `ROUTE_CORES` 7), since the router's result
depends on them.

| Command | What it does |
|---|---|
| `make synth` | Technology set-up and synthesis |
| `make place` | Floorplan, power grid, scan flops and placement |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make fourstate` | Four-state simulation: no control output unknown after reset |
| `make scan-shift` | Shift simulation through every scan chain of the final netlist |
| `make cts route finish` | Clock tree, routing, fill and GDS |
| `make own-checks` | The own checks on the routed, extracted database |
| `make eco` | ECO round on the routed database with sign-off's extraction (does not converge, not in the sign-off chain) |
| `make signoff` | Everything, then the whole sign-off run and the own checks |
| `python3 model/gen_cases.py` | Regenerates the bench scenarios from the reference model |

Documents: `doc/specification.rst` (the plan), `doc/interface.rst` (ports,
registers and behaviour), `doc/microarchitecture.rst`, `doc/integration.rst`,
`doc/verification.rst` and `doc/design_review.rst`. Run records are in
`runs/`.
