# Galago-IVTC

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
encoder. It takes fields n, n-1 and n-2 of 10-bit luma on one AXI4-Stream,
scores combing and a motion-compensated field difference in 32 regions, locks
3:2 and 2:2 cadence over ten fields, and sends the weaver a 33-entry weave map
for every field. Configuration and status travel on a daisy-chained register
ring with its own 25 MHz clock. The core runs at 81 MHz on sky130hd, as one
flat block with seven SRAM macros.

![Routed layout, run r12 (cells only, fill in green)](runs/img/r12_routed.png)

The whole `signoff run` on run r12 ends in **SIGNOFF PASS**: all 29 groups
pass at the specification's limits, with DRC, LVS, clocks, slack in both
modes at every corner, slew, load and fanout, IR drop, power, equivalence,
the bench, coverage and mutants among them (runs r6, r7, r9 and r11 before
it passed too). Run r12 rebuilt the design from the technology set-up with
the placement estimate's signal wire C at the length-weighted fit to
extraction, a repair of slew and load after the tree step, and a tree step
that adds its stages on disjoint subtrees in each round. Of the project's
own checks, two still miss their bars: net capacitance, which no layer RC
estimate on global routes can reach, and post-CTS slack correlation, with
one endpoint of 100 beyond the bar. Both are listed under Open and in
`signoff/pending` as the project's own rows.

## Targets and results

Figures come from the runs named, on the files of the commit named (runs are
recorded in `runs/runs.rst`). Run r12 ran on the flow inputs of 5c17716,
rebuilt by `make finish` in a clean clone of that commit, from the
technology set-up to the GDS. Its whole sign-off run (`--record`) ran on that
database with the sign-off configuration and bench of 5c17716, and the own
checks ran beside it on the same database. Later commits change only
documents, run records and the ECO round, which is not in the sign-off
chain.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | WNS >= 0 at 12.35 ns | +0.617 ns routed and extracted, both modes, `signoff` slack 45 of 45 items (worst `s_axis_tvalid` into `u_stream_in.s_axis_tready`; r9 +1.120, r11 +0.330) | r12, 5c17716 |
| Hold | >= 0 | +0.094 ns routed and extracted (fast corner, `s_axis_tdata[23]` into `u_stream_in.slot[0][44]`), `signoff` slack | r12, 5c17716 |
| Line throughput (`bench_line_cycles`) | at most 1,920 cycles | 1,920 | r12 sign-off run, 5c17716 |
| Map latency (`bench_map_latency_cycles`) | at most 4,000 cycles | 387 | r12 sign-off run, 5c17716 |
| Starting utilization (cells, taps, macros) | 46% | 46.4% | r12 placement, 5c17716 (floorplan and scan check in CI) |
| Placed cells | about 36,000 planned | 43,390 at `SEARCH_WIDTH` 25 (41,387 synthesized); 54,122 at 33. Since r3: 41,156 synthesized (sign-off's count); 40,392 at sign-off in r12 without buffers and ties | p2, 23d5d48; p1, 74a6227; r12 sign-off run |
| Scan chains | 7 on `core_clk` within 10%, 1 on `ring_clk` | 636 to 637 flops, ring chain 276, shift simulation of the final netlist passes | r12, 5c17716 |
| Global route overflow, met1 to met4 | 0 | 0 (2,100,208 um) | r12, 5c17716 |
| Detailed route | no violation | 0 violations, 0 antenna nets | r12, 5c17716 |
| Slew, load, fanout (`signoff` electrical) | Liberty and SDC limits | every item passes | r12 sign-off run, 5c17716 |
| Port-register clock arrival | within 0.5 ns of the mean at every corner | 0.158 ns at ss, 0.084 at tt, 0.061 at ff, none of 117 over (r4: 0.598 ns, 36 over) | r12 sign-off run, 5c17716 |
| Clock-pin slew at tt | at most 150 ps | 121 ps, no pin over (r4: 163 ps on 2 pins) | r12 sign-off run, 5c17716 |
| Static IR drop | 3% per rail | 0.226% (4.06 mV) on VPWR, 0.222% on VGND, fed at the met5 strap ends | r12 sign-off run, 5c17716 |
| DRC, LVS | clean | DRC 0 violations (236 KLayout rules), LVS clean (47,475 nets) | r12 sign-off run, 5c17716 |
| Power, workload at tt | reported | 81.5 mW | r12 sign-off run, 5c17716 |
| Idle standard-cell power | at most 15% of full load | 5.79% (1.937 mW idle, 33.437 mW load), final netlist with SPEF, `scripts/idle_power.py` | r12, 5c17716 |
| SRAM capture margin (SR-1) | >= 0 | 0.737 ns worst (slow, `u_line_store.u_cur`) | r12, 5c17716 |
| Clock skew, own clock report at ss | project bars: 0.5 ns over the registers, 0.3 ns port-register spread | 0.393 ns on `core_clk`; port spread 0.263 ns on `core_clk`, 0.193 on `ring_clk` (r11: 0.504, a miss) | r12, 5c17716 |
| Net capacitance, global route against extracted | within 10% for 90% of nets over 100 um | 39.5% (miss) | r12, 5c17716 |
| Post-CTS slack of the 100 worst endpoints against routed | within 0.4 ns | 1 of 100 beyond (0.495 ns), mean +0.013 ns (miss; r9: 19, r11: 10) | r12, 5c17716 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20, one survivor listed in `doc/verification.rst` | r12 sign-off run, 5c17716 |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches (480 of 482) | r12 sign-off run, 5c17716 |

## Closed and open

RTL freeze is declared at 387d3c8. The last RTL changes were made there, each
for a finding: the statistics capture register loads in every cycle, so that
synthesis gives it no clock gate (SR-1), and the root gates' enable registers
are kept apart, since synthesis had merged the field and search enables into
one flop (DR-2). Later RTL changes need a reason from a report, a review or a
failing test. Runs r4 to r12 changed no RTL.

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
  (`make rc-fit`, r2; a refit on r12 moves the C of met1 to met3 by at most
  2.1% and met4's by 5.1%, on 6.2% of the wire), and since r8 the signal wire
  C of the placement estimate over Steiner lengths (`make rc-fit-placement`).
  Since r12 that C is the total extracted wire C over the total Steiner
  length (0.172 fF per um on r9), not the per-net median (0.178 on r12),
  because C per um falls with length and the worst paths mix long and short
  nets.
- The clock tree with the root gates and their enable flops at the core
  centre, the clock-net repair after it (`flow/clock_nets.tcl`), the
  port-register and register-spread step (`flow/port_skew.tcl`: delay
  buffers taken out above late registers, and stages added above early ones
  on disjoint subtrees, scored by their shortfall), a repair of slew and
  load after that step, SRAM input and output buffers, port buffers beside
  their ports, global and detailed routing, antenna repair with the drivers
  of diode-laden nets sized up, fill and GDS (run r12).
- The whole sign-off run of r12: `SIGNOFF PASS`, 29 groups passed, none
  pending (`runs/r12/signoff_whole.txt`); runs r6, r7, r9 and r11 passed the
  same way.
- Own checks on r12: four-state simulation, scan shift through all eight
  chains, SRAM capture skew (SR-1), idle power, both RC fits and the clock
  report (register skew and port spreads at both corners) pass.
- Mutants: the bench times `s_axis_tready` from every core reset release
  against the latency that *Galago-IVTC interface* (Resets) states, and
  catches mutants 17 and 91, which had survived (30 of 30 and 19 of 20 in
  the r11 and r12 sign-off runs).
- Rebuilds from a clean clone: the databases signed off in r11 and r12 were
  built in clean clones from the technology set-up, r11 in a clone of
  7535e92 that moved to 802f0d2 before its tree stage (88 minutes to the
  GDS), r12 by `make finish` in a clone of 5c17716 (83 minutes). r11's
  placement equals that of an earlier trial of the same inputs byte for
  byte. `make signoff` from a clean clone of 4f998a2 rebuilt run r6 in 136
  minutes, to the same figures.

Open:

- The own checks that miss their bars (excerpts in `runs/r12/`, rows in
  `signoff/pending`):

  | Check | Bar | r12 result |
  |---|---|---|
  | Net capacitance, global route against OpenRCX | 90% of nets over 100 um within 10% | 39.5% within, median error 13.2%: FAIL |
  | Setup slack, 100 worst endpoints after the tree against routed | each within 0.4 ns | 1 beyond (0.495 ns), mean offset +0.013 ns: FAIL |

  Even routed per-layer lengths with the fitted layer table bring only
  58.2% of the nets over 100 um within 10% of extraction (r7), since each
  net's coupling to its neighbours differs, and global routing adds its own
  length error; no layer RC estimate on global routes can reach the
  capacitance bar. The one slack endpoint beyond the bar
  (`u_stream_in.line_closed`) reads better routed because the repair at
  global route split a net on its path (`_63725_`, 0.030 to 0.006 pF) after
  the tree database that the check reads.
- Mutant 109 (`!line_zero` stuck at 1 in `u_mcd.segment_done`) survives. No
  port shows it. The split proof (`make formal`, `formal/run.sh`) decides the
  search side: the mutant gives the statistics unit every segment of the
  design unchanged and adds only its own line 0 segments. The statistics
  side and three of the ten event rules that it rests on were undecided
  within 30 minutes each, so that part of the argument stays unchecked
  (`doc/verification.rst`).
- The ECO round (`make eco`) was rewritten after trials on the r9 and r12
  databases (every placed cell held until the route, one antenna pass
  without margin, no route when nothing changed, antenna repair after the
  route): on r9 the router ended with 0 violations and no antenna
  violation, but no trial result was finished into a GDS or signed off, and
  the antenna repair after the route has not met a case. The round is not
  in the sign-off chain, and runs r6 to r12 needed none.
- The tree builder of this OpenROAD moves clock gates that synthesis
  inferred to the middle of the nets that they drive (`_71433_` and
  `_71434_` by about 550 um in r11), away from their enable logic. The
  repair after the tree step buffers those enables; no option of
  `clock_tree_synthesis` turns the move off.
- The tree step adds stages of one `clkbuf_16`, about 0.22 ns at the slow
  corner, so an early port register less than a stage short of its group
  stays where it is: the port spread stopped at 0.205 ns by its own
  estimate in r12 (target 0.16 ns), and routed at 0.263 ns (bar 0.3).
- A repair of slew and load after antenna repair in global routing stops with
  EST-0104 in this OpenROAD, and `repair_design` at a 50% slew margin
  crashed (a stack overflow in the timer's levelization) or stalled, so the
  diode load is handled by sizing up drivers directly. At 20% it runs
  before and after the tree.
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
It passed in 19 minutes with `CI_THREADS=8` on a fresh clone of 410b4af,
and in 18 minutes on 7a67e06 (the r12 record), each with an empty `HOME`
and no other environment than `PATH`, `PDK_ROOT` and `FLOW_HOME`, and in 23
minutes on 5c17716 beside the r12 tree and routing stages (`CI_THREADS`
sets the count, 8 by default). It does not run the clock
tree, routing or the whole sign-off run, which `make signoff` does. In run
r12 the stages took: synthesis and floorplan 2 minutes, placement 14
minutes on 8 threads, the tree 5 minutes on 6 threads, global routing 8 and
detailed routing 51 on 7 threads, finishing 3, and the whole sign-off run 29
on 8 threads, with the own checks beside it (about 20 minutes). The
Makefile pins the thread counts of r6 to r12 (`NUM_CORES` 8, `CTS_CORES` 6,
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
| `make rc-fit`, `make rc-fit-placement` | Fit the per-layer RC (routed lengths) and the placement estimate's wire RC (Steiner lengths) to the final SPEF; part of the own checks |
| `make own-checks` | The own checks on the routed, extracted database |
| `make eco` | ECO round on the routed database with sign-off's extraction (tried on r9, not in the sign-off chain) |
| `make formal` | Split proof of mutant 109: search side proved, statistics side undecided in 30 minutes per task; not among the own checks |
| `make signoff` | Everything, then the whole sign-off run and the own checks |
| `python3 model/gen_cases.py` | Regenerates the bench scenarios from the reference model |

Documents: `doc/specification.rst` (the plan), `doc/interface.rst` (ports,
registers and behaviour), `doc/microarchitecture.rst`, `doc/integration.rst`,
`doc/verification.rst` and `doc/design_review.rst`. Run records are in
`runs/`.
