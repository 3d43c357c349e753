# Galago-IVTC

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
encoder. It takes fields n, n-1 and n-2 of 10-bit luma on one AXI4-Stream,
scores combing and a motion-compensated field difference in 32 regions, locks
3:2 and 2:2 cadence over ten fields, and sends the weaver a 33-entry weave map
for every field. Configuration and status travel on a daisy-chained register
ring with its own 25 MHz clock. The core runs at 81 MHz on sky130hd, as one
flat block with seven SRAM macros.

![Routed layout, run r9 (cells only, fill in green)](runs/img/r9_routed.png)

The whole `signoff run` on run r9 ends in **SIGNOFF PASS**: all 29 groups
pass at the specification's limits, with DRC, LVS, clocks, slack in both
modes at every corner, slew, load and fanout, IR drop, power, equivalence,
the bench, coverage and mutants among them (runs r6 and r7 before it passed
too). Run r9 rebuilt the design from the technology set-up with the
placement estimate's signal wire RC fitted to extraction, a repair of slew
and load after the pre-tree moves, and a tree step that also handles tied
late branches; setup slack grew from +0.664 to +1.120 ns. Of the project's
own checks, two still miss their bars: net-capacitance and post-CTS slack
correlation, listed under Open and in `signoff/pending` as the project's own
rows.

## Targets and results

Figures come from the runs named, on the files of the commit named (runs are
recorded in `runs/runs.rst`). Run r9 ran on the flow inputs of f7f26c0:
technology set-up, synthesis, floorplan and placement as run r8 made them at
053c173 (placement inputs unchanged since), then the tree, routing, fill and
GDS. Its whole sign-off run (`--record`) ran on that database with the
configuration of f7f26c0, and the own checks ran beside it on the same
database. The commit that records r9 changes a comment in
`flow/pre_cts.tcl` and no other flow input.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | WNS >= 0 at 12.35 ns | +1.120 ns routed and extracted, both modes, `signoff` slack 45 of 45 items (r7: +0.664) | r9, f7f26c0 |
| Hold | >= 0 | +0.094 ns routed and extracted (fast corner, `s_axis_tdata[27]` into `u_stream_in.slot[0][48]`), `signoff` slack | r9, f7f26c0 |
| Line throughput (`bench_line_cycles`) | at most 1,920 cycles | 1,920 | r9 sign-off run, f7f26c0 |
| Map latency (`bench_map_latency_cycles`) | at most 4,000 cycles | 387 | r9 sign-off run, f7f26c0 |
| Starting utilization (cells, taps, macros) | 46% | 46% | r8, 053c173 (same placement in r9) |
| Placed cells | about 36,000 planned | 43,390 at `SEARCH_WIDTH` 25 (41,387 synthesized); 54,122 at 33. Since r3: 41,156 synthesized (sign-off's count); 40,392 at sign-off in r9 without buffers and ties | p2, 23d5d48; p1, 74a6227; r9 sign-off run |
| Scan chains | 7 on `core_clk` within 10%, 1 on `ring_clk` | 636 to 637 flops, ring chain 276, shift simulation of the final netlist passes | r9, f7f26c0 |
| Global route overflow, met1 to met4 | 0 | 0 (2,116,982 um) | r9, f7f26c0 |
| Detailed route | no violation | 0 violations, 0 antenna nets | r9, f7f26c0 |
| Slew, load, fanout (`signoff` electrical) | Liberty and SDC limits | every item passes | r9 sign-off run, f7f26c0 |
| Port-register clock arrival | within 0.5 ns of the mean at every corner | 0.211 ns at ss, 0.147 at tt, 0.120 at ff, none of 117 over (r4: 0.598 ns, 36 over) | r9 sign-off run, f7f26c0 |
| Clock-pin slew at tt | at most 150 ps | 107 ps, no pin over (r4: 163 ps on 2 pins) | r9 sign-off run, f7f26c0 |
| Static IR drop | 3% per rail | 0.225% (4.05 mV) on VPWR, 0.222% on VGND, fed at the met5 strap ends | r9 sign-off run, f7f26c0 |
| DRC, LVS | clean | DRC 0 violations (236 KLayout rules), LVS clean (47,399 nets) | r9 sign-off run, f7f26c0 |
| Power, workload at tt | reported | 81.5 mW | r9 sign-off run, f7f26c0 |
| Idle standard-cell power | at most 15% of full load | 5.35% (1.790 mW idle, 33.449 mW load), final netlist with SPEF, `scripts/idle_power.py` | r9, f7f26c0 |
| SRAM capture margin (SR-1) | >= 0 | 0.856 ns worst (slow, `u_line_store.u_cur`) | r9, f7f26c0 |
| Clock skew, own clock report at ss | project bars: 0.5 ns over the registers, 0.3 ns port-register spread | 0.404 ns on `core_clk`; port spread 0.241 ns on `core_clk`, 0.092 on `ring_clk` (r7: 0.490, 0.280, 0.150) | r9, f7f26c0 |
| Net capacitance, global route against extracted | within 10% for 90% of nets over 100 um | 38.9% (miss) | r9, f7f26c0 |
| Post-CTS slack of the 100 worst endpoints against routed | within 0.4 ns | 19 of 100 beyond, mean +0.163 ns (miss; r7: 65, -0.426) | r9, f7f26c0 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20, three survivors listed in `doc/verification.rst` | r9 sign-off run, f7f26c0 |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches (480 of 482) | r9 sign-off run, f7f26c0 |

## Closed and open

RTL freeze is declared at 387d3c8. The last RTL changes were made there, each
for a finding: the statistics capture register loads in every cycle, so that
synthesis gives it no clock gate (SR-1), and the root gates' enable registers
are kept apart, since synthesis had merged the field and search enables into
one flop (DR-2). Later RTL changes need a reason from a report, a review or a
failing test. Runs r4 to r9 changed no RTL.

Closed:

- The interface, plan, microarchitecture, integration and verification
  documents in `doc/`, the design review table with every DR and SR row, and
  the stage setup margins, derived in the specification.
- The reference model (`model/`), which generates the ten bench scenarios in
  `tests/cases/`, and its self-test (68 checks).
- Constraints for both modes, the generated technology set-up, synthesis,
  floorplan, power grid, scan flops, placement and scan stitching. The
  set-up's RC before routing is fitted to OpenRCX extraction on this block:
  the per-layer table, which global routing uses, over routed lengths
  (`make rc-fit`, r2; a refit on r9 moves the C of met1 to met3 by at most
  1.9% and met4's by 7.7%, on 5.9% of the wire), and since r8 the signal wire RC of
  the placement estimate over Steiner lengths (`make rc-fit-placement`,
  0.177 fF per um against met2's 0.138 before, from r7; 0.178 on r9).
- The clock tree with the root gates and their enable flops at the core
  centre, the clock-net repair after it (`flow/clock_nets.tcl`), the
  port-register and register-spread step (`flow/port_skew.tcl`: delay
  buffers taken out above late registers, tied late branches included, and
  stages added above early ones by their shortfall), SRAM input and output
  buffers, port buffers beside their ports with a repair of slew and load
  after those moves, global and detailed routing, antenna repair with the
  drivers of diode-laden nets sized up, fill and GDS (run r9).
- The whole sign-off run of r9: `SIGNOFF PASS`, 29 groups passed, none
  pending (`runs/r9/signoff_whole.txt`); runs r6 and r7 passed the same way.
- Own checks on r9: four-state simulation, scan shift through all eight
  chains, SRAM capture skew (SR-1), idle power, both RC fits and the clock
  report (register skew and port spreads at both corners) pass.
- Rebuilds from a clean clone: `make signoff` from a clean clone of 4f998a2
  rebuilt run r6 in 136 minutes, to the same figures. `make signoff` from a
  clean clone of f7f26c0 rebuilt r9's placement, tree, global-route and
  detailed-route databases byte for byte; its make was stopped by mistake
  while the router ran, so fill, GDS, the sign-off run and the own checks
  were not rebuilt there (`runs/runs.rst`).

Open:

- The own checks that miss their bars (excerpts in `runs/r9/`, rows in
  `signoff/pending`):

  | Check | Bar | r9 result |
  |---|---|---|
  | Net capacitance, global route against OpenRCX | 90% of nets over 100 um within 10% | 38.9% within, median error 13.4%: FAIL |
  | Setup slack, 100 worst endpoints after the tree against routed | each within 0.4 ns | 19 beyond, mean offset +0.163 ns: FAIL |

  Even routed per-layer lengths with the fitted layer table bring only
  58.2% of the nets over 100 um within 10% of extraction (r7), since each
  net's coupling to its neighbours differs, and global routing adds its own
  length error; no layer RC estimate on global routes can reach the
  capacitance bar. The slack misses left are all on the safe side: long
  buffered wires (0.138 fF per Steiner um extracted over 500 um, on r9) read
  too slow at the fitted median of 0.177, and the enable of a clock gate that the tree
  stage moves 600 um (`_71434_`) is repaired only at global route. A trial
  run, r10 (`runs/r10/trial.patch`: signal C 0.166 fF per um and a repair
  of slew and load after the tree step), passed the slack correlation (0
  beyond, mean -0.145 ns), but its tree failed the own clock report (0.579
  ns over the registers, 0.488 ns port spread) and it had no sign-off run,
  so it is not on main.
- The ECO round (`make eco`) is written but does not work: on the r3
  database its detailed route began from 58,714 violations that did not
  fall, then stopped with DRT-1231. It is not in the sign-off chain, and runs
  r6 to r9 needed no ECO.
- A repair of slew and load after antenna repair in global routing stops with
  EST-0104 in this OpenROAD, and `repair_design` at a 50% slew margin
  crashed (a stack overflow in the timer's levelization) or stalled, so the
  diode load is handled by sizing up drivers directly. At 20% it runs
  before the tree (23 seconds).
- The tree step adds stages in `clkbuf_16` steps of about 0.22 ns, so the
  port registers of `core_clk` stopped at 0.237 ns by its own estimate in r9
  (target 0.16): one stage more would have passed the latest register. On
  the r10 trial's placement it ended at 0.362 ns, and the routed clock
  report failed; the step does not yet reach its targets on every placement.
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
It passed in 23 minutes with `CI_THREADS=8` on a fresh clone of d554ed5
(the r9 record), with an empty `HOME` and no other environment than `PATH`,
`PDK_ROOT` and `FLOW_HOME`, beside another run, and before that in 32
minutes on ef4d5cb (`CI_THREADS` sets the count, 8 by default). It does not run the clock tree, routing or the whole sign-off run,
which `make signoff` does. In run r9 the stages took: placement 26 minutes
on 8 threads (r8), the tree 17 minutes on 6 threads, global routing 10 and
detailed routing 51 on 7 threads, finishing 4, and the whole sign-off run 34
on 8 threads, with the own checks beside it (about 20 minutes), all beside
other runs; `make signoff` from a clean clone took 136 minutes for r6. The Makefile pins the thread counts of r6 to r9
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
| `make rc-fit`, `make rc-fit-placement` | Fit the per-layer RC (routed lengths) and the placement estimate's wire RC (Steiner lengths) to the final SPEF; part of the own checks |
| `make own-checks` | The own checks on the routed, extracted database |
| `make eco` | ECO round on the routed database with sign-off's extraction (does not converge, not in the sign-off chain) |
| `make signoff` | Everything, then the whole sign-off run and the own checks |
| `python3 model/gen_cases.py` | Regenerates the bench scenarios from the reference model |

Documents: `doc/specification.rst` (the plan), `doc/interface.rst` (ports,
registers and behaviour), `doc/microarchitecture.rst`, `doc/integration.rst`,
`doc/verification.rst` and `doc/design_review.rst`. Run records are in
`runs/`.
