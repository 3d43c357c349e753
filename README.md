# Galago-IVTC

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
encoder. It takes fields n, n-1 and n-2 of 10-bit luma on one AXI4-Stream,
scores combing and a motion-compensated field difference in 32 regions, locks
3:2 and 2:2 cadence over ten fields, and sends the weaver a 33-entry weave map
for every field. Configuration and status travel on a daisy-chained register
ring with its own 25 MHz clock. The core runs at 81 MHz on sky130hd, as one
flat block with seven SRAM macros.

![Routed layout, run r14 (cells only, fill in green)](runs/img/r14_routed.png)

The whole `signoff run` on run r14 ends in **SIGNOFF PASS**: all 29 groups
pass at the specification's limits, with DRC, LVS, clocks, slack in both
modes at every corner, slew, load and fanout, IR drop, power, equivalence,
the bench, coverage and mutants among them (runs r6, r7, r9, r11 and r12
before it passed too). Two of the project's own checks still miss their
bars, so **the design is not signed off**: net capacitance from global
routing against extraction (45.5% of nets within 10%, against 90%), which
no estimate by layer can reach, and post-CTS slack correlation, with one
endpoint of 100 beyond the bar. Both stand in `signoff/pending` as the
project's own rows, with their causes under Open. Run r14 rebuilt the
design with the layer C fitted over global-route lengths (first in r13) and
a slew repair at a 35% margin after the tree, run again after hold repair.

## Targets and results

Figures come from the runs named, on the files of the commit named (runs are
recorded in `runs/runs.rst`). Run r14 ran on the flow inputs of 517c0da,
rebuilt by `make finish` in a clean clone of that commit, from the
technology set-up to the GDS. Its whole sign-off run ran on that database
with the sign-off configuration and bench of 5a29ca2 (the same as 517c0da's),
and the own checks and the hand-off views ran beside it on the same
database. Commits after 517c0da change only documents, run records, the
mutant 109 proof and the ECO round, none of which is in the sign-off chain.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | WNS >= 0 at 12.35 ns | +0.676 ns routed and extracted, both modes, `signoff` slack 45 of 45 items (worst `s_axis_tvalid` into `u_stream_in.s_axis_tready`; r12 +0.617, r13 +0.729) | r14, 517c0da |
| Hold | >= 0 | +0.094 ns routed and extracted (fast corner, `u_line_store.mid_a_hold[11]` into `u_stream_in.slot[0][41]`), `signoff` slack | r14, 517c0da |
| Line throughput (`bench_line_cycles`) | at most 1,920 cycles | 1,920 | r14 sign-off run, 5a29ca2 |
| Map latency (`bench_map_latency_cycles`) | at most 4,000 cycles | 387 | r14 sign-off run, 5a29ca2 |
| Starting utilization (cells, taps, macros) | 46% | 46.4% | r12 placement, 5c17716; r14's placement is the same, instance for instance (floorplan and scan check in CI) |
| Placed cells | about 36,000 planned | 43,390 at `SEARCH_WIDTH` 25 (41,387 synthesized); 54,122 at 33. Since r3: 41,156 synthesized (sign-off's count); 40,392 at sign-off in r14 without buffers and ties | p2, 23d5d48; p1, 74a6227; r14 sign-off run |
| Scan chains | 7 on `core_clk` within 10%, 1 on `ring_clk` | 636 to 637 flops, ring chain 276, shift simulation of the final netlist passes | r14, 517c0da |
| Global route overflow, met1 to met4 | 0 | 0 (2,103,430 um) | r14, 517c0da |
| Detailed route | no violation | 0 violations, 0 antenna nets | r14, 517c0da |
| Slew, load, fanout (`signoff` electrical) | Liberty and SDC limits | every item passes (r13: one pin at 0.764 ns against 0.75, a miss) | r14 sign-off run, 5a29ca2 |
| Port-register clock arrival | within 0.5 ns of the mean at every corner | 0.168 ns at ss, 0.087 at tt, 0.063 at ff, none of 117 over (r4: 0.598 ns, 36 over) | r14 sign-off run, 5a29ca2 |
| Clock-pin slew at tt | at most 150 ps | 127 ps, no pin over (r4: 163 ps on 2 pins) | r14 sign-off run, 5a29ca2 |
| Static IR drop | 3% per rail | 0.226% (4.06 mV) on VPWR, 0.222% on VGND, fed at the met5 strap ends | r14 sign-off run, 5a29ca2 |
| DRC, LVS | clean | DRC 0 violations (236 KLayout rules), LVS clean (47,561 nets, 116 ports) | r14 sign-off run, 5a29ca2 |
| Power, workload at tt | reported | 81.5 mW | r14 sign-off run, 5a29ca2 |
| Idle standard-cell power | at most 15% of full load | 5.79% (1.940 mW idle, 33.483 mW load), final netlist with SPEF, `scripts/idle_power.py` | r14, 517c0da |
| SRAM capture margin (SR-1) | >= 0 | 0.787 ns worst (slow, `u_line_store.u_cur`) | r14, 517c0da |
| Clock skew, own clock report at ss | project bars: 0.5 ns over the registers, 0.3 ns port-register spread | 0.450 ns on `core_clk`; port spread 0.291 ns on `core_clk`, 0.188 on `ring_clk` (r11: 0.504, a miss) | r14, 517c0da |
| Net capacitance, global route against extracted | within 10% for 90% of nets over 100 um | 45.5% (miss; r12 39.5%, r13 46.4%); the best fit of any layer model to these nets gives 46.8% on global routes and 58.0% on the routed wire (`make cap-ceiling`) | r14, 517c0da |
| Post-CTS slack of the 100 worst endpoints against routed | within 0.4 ns | 1 of 100 beyond (0.431 ns), mean +0.001 ns (miss; r12: 1, r13: 2, r11: 10, r9: 19) | r14, 517c0da |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20, one survivor listed in `doc/verification.rst` | r14 sign-off run, 5a29ca2 |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches (480 of 482) | r14 sign-off run, 5a29ca2 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written and checked by `make handoff-views` (`runs/r14/handoff_manifest.txt`) | r14, 5a29ca2 |

## Closed and open

RTL freeze is declared at 387d3c8. The last RTL changes were made there, each
for a finding: the statistics capture register loads in every cycle, so that
synthesis gives it no clock gate (SR-1), and the root gates' enable registers
are kept apart, since synthesis had merged the field and search enables into
one flop (DR-2). Later RTL changes need a reason from a report, a review or a
failing test. Runs r4 to r14 changed no RTL.

Closed:

- The interface, plan, microarchitecture, integration and verification
  documents in `doc/`, the design review table with every DR and SR row, and
  the stage setup margins, derived in the specification.
- The reference model (`model/`), which generates the ten bench scenarios in
  `tests/cases/`, and its self-test (68 checks).
- Constraints for both modes, the generated technology set-up, synthesis,
  floorplan, power grid, scan flops, placement and scan stitching. The
  set-up's RC before routing is fitted to OpenRCX extraction on this block:
  the per-layer table, which global routing uses, has R fitted over routed
  lengths (`make rc-fit`, r2) and since r13 C fitted over global-route
  lengths of the nets over 100 um (`make rc-fit-global`, on r12; a refit on
  r14 stays within 1.6% on met1 to met4), since the global route runs 8%
  longer than its routed wire at the median and carries the pin access on
  met1. The clock wire RC keeps met3's routed-length values, and since r8
  the signal wire C of the placement estimate is fitted over Steiner lengths
  (`make rc-fit-placement`).
  Since r12 that C is the total extracted wire C over the total Steiner
  length (0.172 fF per um on r9), not the per-net median (0.178 on r12),
  because C per um falls with length and the worst paths mix long and short
  nets.
- The clock tree with the root gates and their enable flops at the core
  centre, the clock-net repair after it (`flow/clock_nets.tcl`), the
  port-register and register-spread step (`flow/port_skew.tcl`: delay
  buffers taken out above late registers, and stages added above early ones
  on disjoint subtrees, scored by their shortfall), a repair of slew and
  load after that step at a 35% slew margin, run again after hold repair
  (since r14: at 20% and once, the repair at global route resized 56 drivers
  in r13 and one pin ended over the slew limit), SRAM input and output
  buffers, port buffers beside their ports, global and detailed routing,
  antenna repair with the drivers of diode-laden nets sized up, fill and GDS
  (run r14).
- The whole sign-off run of r14: `SIGNOFF PASS`, 29 groups passed, none
  pending (`runs/r14/signoff_whole.txt`); runs r6, r7, r9, r11 and r12
  passed the same way. Run r13 failed one slew item (`place6588/A`, 0.764 ns
  against 0.75), which led to r14.
- Own checks on r14: four-state simulation, scan shift through all eight
  chains, SRAM capture skew (SR-1), idle power, the three RC fits and the
  clock report (register skew and port spreads at both corners) pass.
- Hand-off views (`make handoff`): GDS, abstract LEF, netlists with and
  without supply pins, the mode SDCs, and per-corner SPEF and Liberty
  views, each Liberty view written in an OpenROAD session with only its own
  corner loaded, checked and listed with their hashes in a manifest
  (`runs/r14/handoff_manifest.txt`, `runs/r14/handoff_check.txt`).
- Mutants: the bench times `s_axis_tready` from every core reset release
  against the latency that *Galago-IVTC interface* (Resets) states, and
  catches mutants 17 and 91, which had survived (30 of 30 and 19 of 20 in
  the r11 to r14 sign-off runs).
- Rebuilds from a clean clone: the databases signed off in r11, r12 and r14
  were built in clean clones from the technology set-up, r11 in a clone of
  7535e92 that moved to 802f0d2 before its tree stage (88 minutes to the
  GDS), r12 by `make finish` in a clone of 5c17716 (83 minutes), r13 and
  r14 in clones of 86c3a61 and 517c0da (73 and 75 minutes). r11's
  placement equals that of an earlier trial of the same inputs byte for
  byte, and r14's placement equals r12's and r13's instance for instance.
  `make signoff` from a clean clone of 4f998a2 rebuilt run r6 in 136
  minutes, to the same figures.

Open:

- The own checks that miss their bars (excerpts in `runs/r14/`, rows in
  `signoff/pending`). Each has had more than three different attempts
  (runs r8 to r14), so each stays listed with its best figure and cause,
  and the design is not signed off:

  | Check | Bar | r14 result |
  |---|---|---|
  | Net capacitance, global route against OpenRCX | 90% of nets over 100 um within 10% | 45.5% within, median error 10.9% (best 46.4%, r13): FAIL |
  | Setup slack, 100 worst endpoints after the tree against routed | each within 0.4 ns | 1 beyond (0.431 ns), mean offset +0.001 ns: FAIL |

  The capacitance attempts were the layer table over routed lengths (r2 to
  r12, 39.5% in r12), the layer C over global-route lengths (r13, 46.4%),
  and `make cap-ceiling`, which fits each layer model to the correlation's
  own nets: 46.8% with global-route lengths and cuts, and 58.0% even with
  the routed wire's own lengths and cuts (r14), since each net's coupling
  to its neighbours differs. No layer RC estimate can reach the bar. The
  slack attempts were the fitted and the length-weighted signal C (r9 to
  r12), the global-route layer C (r13) and the repeated slew repair after
  the tree (r14). The one endpoint left beyond the bar is
  `_71433_/GATE`, the enable of a clock gate that the tree builder moves
  (see the item on the tree builder below), which reads 0.431 ns worse routed than after the
  tree.
- Mutant 109 (`!line_zero` stuck at 1 in `u_mcd.segment_done`) survives. No
  port shows it. The split proof (`make formal`, `formal/run.sh`) decides the
  search side: the mutant gives the statistics unit every segment of the
  design unchanged and adds only its own line 0 segments. The statistics
  side and three of the ten event rules that it rests on were undecided
  within 30 minutes each, so that part of the argument stays unchecked
  (`doc/verification.rst`).
- The ECO round (`make eco`) has not finished a routed result. On the r13
  database, whose one slew miss it found with sign-off's extraction, it
  sized up eight cells, and the router then held at about 3,950 violations
  (shorts and spacing on met1, off-grid shapes) for 30 passes, before and
  after the round was changed to free the resized cells for legalization
  (5a29ca2); both tries were stopped, and the cause was not found. Earlier
  trials on r9 and r12 routed clean but were not finished into a GDS. The
  round is not in the sign-off chain, and run r14 needed none.
- The tree builder of this OpenROAD moves clock gates that synthesis
  inferred to the middle of the nets that they drive (`_71433_` and
  `_71434_` by about 550 um in r11), away from their enable logic. The
  repair after the tree step buffers those enables; no option of
  `clock_tree_synthesis` turns the move off.
- The tree step adds stages of one `clkbuf_16`, about 0.22 ns at the slow
  corner, so an early port register less than a stage short of its group
  stays where it is: the port spread stopped at 0.205 ns by its own
  estimate in r12 (target 0.16 ns), and routed at 0.263 ns in r12 and
  0.291 ns in r14 (bar 0.3).
- A repair of slew and load after antenna repair in global routing stops with
  EST-0104 in this OpenROAD, and `repair_design` at a 50% slew margin
  crashed (a stack overflow in the timer's levelization) or stalled, so the
  diode load is handled by sizing up drivers directly. At 20% it runs
  before the tree, and at 35% after it.
- The hand-off Liberty views carry no derate, since `write_timing_model`
  sets the SDC's derates aside, and the abstract LEF obstructs met5 over the
  whole block; both are stated in *Galago-IVTC integration notes*
  (Hand-off views). There is no Liberty view of mode `shift`.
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
It passed in 20 minutes with `CI_THREADS=8` on a fresh clone of 4a9a606
(the r14 record; later commits change only documents), in 22 minutes on
5a29ca2 beside the r14 routing stage, in 19 minutes on 410b4af and in 18 minutes on
7a67e06 (the r12 record), each with an empty `HOME` and no other
environment than `PATH`, `PDK_ROOT` and `FLOW_HOME` (`CI_THREADS` sets the
count, 8 by default). It does not run the clock
tree, routing or the whole sign-off run, which `make signoff` does. In run
r14 the stages took: synthesis and floorplan 2 minutes, placement 14
minutes on 8 threads, the tree 5 minutes on 6 threads, global routing 7 and
detailed routing 42 on 7 threads, finishing 3, and the whole sign-off run 29
on 8 jobs, with the own checks and the hand-off views beside it (about 25
minutes). The Makefile pins the thread counts of r6 to r14 (`NUM_CORES` 8, `CTS_CORES` 6,
`ROUTE_CORES` 7), since the router's result depends on them.

| Command | What it does |
|---|---|
| `make synth` | Technology set-up and synthesis |
| `make place` | Floorplan, power grid, scan flops and placement |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make fourstate` | Four-state simulation: no control output unknown after reset |
| `make scan-shift` | Shift simulation through every scan chain of the final netlist |
| `make cts route finish` | Clock tree, routing, fill and GDS |
| `make handoff` | Hand-off views in `build/handoff` from the final database: GDS, abstract LEF, netlists, SDC, and a SPEF and a Liberty view per corner, checked and listed in a manifest (`make handoff-views` only reads the final files) |
| `make rc-fit`, `make rc-fit-global`, `make rc-fit-placement` | Fit the per-layer RC over routed lengths, the layer C over global-route lengths (nets over 100 um, which the table's C follows) and the placement estimate's wire RC over Steiner lengths to the final SPEF; part of the own checks |
| `make cap-ceiling` | The best fit of each layer model to the capacitance correlation's nets, from the tables of the checks above; part of the own checks |
| `make own-checks` | The own checks on the routed, extracted database |
| `make eco` | ECO round on the routed database with sign-off's extraction (its route did not converge on r13; not in the sign-off chain) |
| `make formal` | Split proof of mutant 109: search side proved, statistics side undecided in 30 minutes per task; not among the own checks |
| `make signoff` | Everything, then the whole sign-off run and the own checks |
| `python3 model/gen_cases.py` | Regenerates the bench scenarios from the reference model |

Documents: `doc/specification.rst` (the plan), `doc/interface.rst` (ports,
registers and behaviour), `doc/microarchitecture.rst`, `doc/integration.rst`,
`doc/verification.rst` and `doc/design_review.rst`. Run records are in
`runs/`.
