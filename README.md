# Galago-IVTC

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
encoder. It takes fields n, n-1 and n-2 of 10-bit luma on one AXI4-Stream,
scores combing and a motion-compensated field difference in 32 regions, locks
3:2 and 2:2 cadence over ten fields, and sends the weaver a 33-entry weave map
for every field. Configuration and status travel on a daisy-chained register
ring with its own 25 MHz clock. The core runs at 81 MHz on sky130hd, as one
flat block with seven SRAM macros.

![Routed layout, run r20 (cells only, fill in green)](runs/img/r20_routed.png)

The whole `signoff run` ends in **SIGNOFF PASS** on runs r21 and r20, which
are `make signoff` from clean clones of a380ed3 and 834a4d2 (r21 rebuilt
r20 byte for byte up to the final database and netlist): all 29 groups pass at the
specification's limits, with DRC, LVS, clocks, slack in both modes at every
corner, slew, load and fanout, IR drop, power, equivalence, the bench,
coverage, mutants and the figure record of r16 among them. Runs r19 and r18
(`make signoff` in clean clones of 6fd5d9b and ac6eab1) passed the same way
and rebuilt r16 byte for byte up to the routed database and final netlist
(runs r6, r7, r9, r11, r12, r14 and r16 passed before them, and the ECO
round on r13). One of the project's own checks still misses its bar, so
**the design is not signed off**: net capacitance from global routing
against extraction, 51.3% of nets within 10% in r20 and r21, against 90%. Since
r20 the flow's layer table carries the best count found for a layer model
(43.7% in r19 with the least-squares table), and on r20's nets no set of
per-layer C found does better than 51.8%; with a spacing rule on the long nets
(trial t1) the best found was 64.1%, for nine times the router's first-pass
time. It stands in `signoff/pending` as the project's own row, with its
cause under Open. Every other own check passes on r16, r18, r19, r20 and r21.

## Targets and results

Figures come from the runs named, on the files of the commit named (runs are
recorded in `runs/runs.rst`). Run r20 is `make signoff` in a clean clone of
834a4d2, from the technology set-up to the whole sign-off run and the own
checks, in 135 minutes. Of the files in the sign-off chain, only the layer
C of the technology set-up (`flow/platform.py`) differs from r19's
(6fd5d9b); global routing's estimate and everything after it use it, and
r20's placement and tree are r19's cell for cell. The commits between also
add the spacing trial (with its Makefile targets), the coupling report and
the proof scripts' observable-mutant mode (`formal/`), which are not in the
chain, and change the report of `make cap-ceiling`, which judges nothing.
Runs r18 and r19 rebuilt run r16 (r15's placement taken from the tree to
the GDS at 4821480) byte for byte up to the routed database
and final netlist, with the same figures; r19's are given beside r20's
where they differ. Commits after 834a4d2 add the capacitance correlation's
breakdown by class of net (`scripts/cap_correlation.tcl`, reporting only;
its count and verdict are unchanged, run again on r20's databases at
50747ab), the CI script's steps side by side (a380ed3, outside the chain),
documents and run records. `make handoff-views` ran on r20's
database at 50747ab, whose hand-off scripts are those of 834a4d2.
Run r21, `make signoff` in a clean clone of a380ed3 (162 minutes, then `make
handoff-views`), rebuilt every database of r20 from synthesis to the final
one, and the final netlist, byte for byte, with the SPEF and GDS equal but
for their dates (`runs/r21/rebuild_compare.txt`), and gave every figure of
the table again; the class breakdown in the capacitance row is also the
flow's own in r21 (`runs/r21/cap_correlation.txt`). Of the chain's files,
only that report's script differs from 834a4d2.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | WNS >= 0 at 12.35 ns | +0.610 ns routed and extracted, both modes, `signoff` slack 45 of 45 items (worst `s_axis_tuser[0]` into `u_stream_in.s_axis_tready`; r19 +0.596, r14 +0.676, r15 +0.558) | r20, 834a4d2 (r19, 6fd5d9b) |
| Hold | >= 0 | +0.096 ns routed and extracted (fast corner, `scan_in[1]` into the scan input of `u_comb_prev.step_below[0][5]`); r19 +0.119 (`u_mcd.g_row[2].g_tap[1].u_accumulator.running_sum[7]` into `u_comb_prev.step_below[0][21]`), `signoff` slack | r20, 834a4d2 (r19, 6fd5d9b) |
| Line throughput (`bench_line_cycles`) | at most 1,920 cycles | 1,920 | r20 sign-off run, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| Map latency (`bench_map_latency_cycles`) | at most 4,000 cycles | 387 | r20 sign-off run, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| Starting utilization (cells, taps, macros) | 46% | 46.4% (43,961 cells, 38,201 taps, 7 macros) | floorplan and scan check of the CI runs on 72190df, 910018c, ba0f16a and 2a5e20f, whose placements are those of r20, r16, r18 and r19 (26e4691 and 5cdb943: the same) |
| Placed cells | about 36,000 planned | 43,390 at `SEARCH_WIDTH` 25 (41,387 synthesized); 54,122 at 33. Since r3: 41,156 synthesized (sign-off's count); 40,392 at sign-off in r16 and r20 without buffers and ties (48,221 placed cells in r20) | p2, 23d5d48; p1, 74a6227; r16 and r20 sign-off runs |
| Scan chains | 7 on `core_clk` within 10%, 1 on `ring_clk` | 636 to 637 flops, ring chain 276, shift simulation of the final netlist passes | r20, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| Global route overflow, met1 to met4 | 0 | 0 (2,112,083 um) | r20, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| Detailed route | no violation | 0 violations, 0 antenna nets | r20, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| Slew, load, fanout (`signoff` electrical) | Liberty and SDC limits | every item passes (r15: 24 pins of one clock-gate net at 0.934 ns against 0.75, a miss) | r20 sign-off run, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| Port-register clock arrival | within 0.5 ns of the mean at every corner | 0.172 ns at ss, none of 117 over | r20 sign-off run, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| Clock-pin slew at tt | at most 150 ps | 113 ps, no pin over (r20 112.6, r19 113.5) | r20 sign-off run, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| Static IR drop | 3% per rail | 0.227% (4.08 mV), fed at the met5 strap ends | r20 sign-off run, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| DRC, LVS | clean | DRC 0 violations, LVS clean | r20 sign-off run, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| Power, workload at tt | reported | 81.5 mW | r20 sign-off run, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| Idle standard-cell power | at most 15% of full load | 5.87% (1.969 mW idle, 33.528 mW load; r19 1.970 and 33.530), final netlist with SPEF, `scripts/idle_power.py` | r20, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| SRAM capture margin (SR-1) | >= 0 | 0.828 ns worst (slow, `u_line_store.u_old_b`; r19 0.839) | r20, 834a4d2 (r19, 6fd5d9b) |
| Clock skew, own clock report at ss | project bars: 0.5 ns over the registers, 0.3 ns port-register spread | 0.405 ns on `core_clk`; port spread 0.267 ns on `core_clk`, 0.117 on `ring_clk` (r19: 0.411, 0.249 and 0.118; r15: port spread 0.380, a miss) | r20, 834a4d2 (r19, 6fd5d9b) |
| Net capacitance, global route against extracted | within 10% for 90% of nets over 100 um | 51.3% (miss; r19 43.7% with the least-squares layer C). On r20's nets the best count found for a layer model is 51.8% from global-route lengths (56.0% with cuts, which the flow's estimate does not carry; 66.1% with each gcell's route count added) and 77.6% from the routed wire with gcell counts; signal nets 53.8% within, clock nets 44.3%, clock nets under the tree's rule 1.9%; with a spacing rule on the long nets, 64.1% from global-route lengths (trial t1 on r19, router's first pass only) | r20, 834a4d2 (class breakdown at 50747ab on r20's databases); t1 from `make spacing-trial` at 5f46a18 on r19's databases (`runs/spacing/`) |
| Post-CTS slack of the 100 worst endpoints against routed | within 0.4 ns | all 100 within, worst 0.256 ns, mean +0.011 ns (r19: worst 0.273; r15: all within; r14: 1 beyond at 0.431) | r20, 834a4d2 (r19, 6fd5d9b) |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor, mutant 109, is proved to reach no port (`make formal`, run at 910018c, add9c91 and ba0f16a) | r20 sign-off run, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | r20 sign-off run, 834a4d2 (r19, 6fd5d9b; r18, ac6eab1; r16, 4821480) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written and checked by `make handoff-views`, with Liberty views of both modes (`runs/r20/handoff_manifest.txt`); in r18 and r19 Liberty, LEF and netlists had r16's hashes | r20 database, check at 50747ab (r19, 6fd5d9b; r18 at c748172; r16, 4821480) |

## Closed and open

RTL freeze is declared at 387d3c8. The last RTL changes were made there, each
for a finding: the statistics capture register loads in every cycle, so that
synthesis gives it no clock gate (SR-1), and the root gates' enable registers
are kept apart, since synthesis had merged the field and search enables into
one flop (DR-2). Later RTL changes need a reason from a report, a review or a
failing test. Runs r4 to r20 changed no RTL.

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
  lengths (`make rc-fit`, r2) and C fitted over global-route lengths of the
  nets over 100 um, since the global route runs 8% longer than its routed
  wire at the median and carries the pin access on met1: from r13 to r19 a
  least-squares fit (`make rc-fit-global`, on r12), and since r20 the best
  count within 10% that `make cap-ceiling` found on r19's nets, which the
  check counts. The placement estimate's signal C is
  fitted over Steiner lengths (`make rc-fit-placement`), since r15 apart
  for horizontal and vertical wire (0.189 and 0.130 fF per um, a
  least-squares fit on r14; the refit on r16 gives 0.190 and 0.132). The
  clock wire RC keeps met3's routed-length values.
- The clock tree with the root gates and their enable flops at the core
  centre, the clock-net repair after it (`flow/clock_nets.tcl`, since r16
  with at most one clone a pass into a clock gate's net), the
  port-register and register-spread step (`flow/port_skew.tcl`), a repair
  of slew and load after that step at a 35% slew margin, run again after
  hold repair, SRAM input and output buffers, port buffers beside their
  ports, global and detailed routing, antenna repair with the drivers of
  diode-laden nets sized up, fill and GDS (run r16).
- The whole sign-off runs of r21, r20, r19 and r18, `make signoff` in clean
  clones of a380ed3, 834a4d2, 6fd5d9b and ac6eab1: `SIGNOFF PASS`, all 29 groups,
  with r16's figure record (`runs/r21/signoff_whole.txt`, `runs/r20/signoff_whole.txt`,
  `runs/r19/signoff_whole.txt`, `runs/r18/signoff_whole.txt`).
- The whole sign-off run of r16: `SIGNOFF PASS`, 28 groups passed, none
  pending, the figures recorded in `runs/signoff.csv` by `--record`
  (`runs/r16/signoff_whole.txt`), and a second whole run that compared the
  record passed all 29 (`runs/r16/signoff_recheck.txt`); runs r6, r7, r9, r11, r12 and r14 passed
  the same way. Run r15 failed slew on one clock-gate net and the figure
  record (r12's figures), which led to r16.
- Own checks on r16, r18, r19, r20 and r21 (r20's figures, which r21 repeats, in the table above,
  the others the same as r16's): four-state simulation, scan shift through all eight
  chains, SRAM capture skew (SR-1), idle power, the three RC fits, the
  clock report (register skew and port spreads at both corners) and the
  post-CTS slack correlation pass.
- Hand-off views (`make handoff`): GDS, abstract LEF, netlists with and
  without supply pins, the mode SDCs, and per corner a SPEF and a Liberty
  view of each mode (`func` and `shift`), each Liberty view written in an
  OpenROAD session with only its own corner loaded, checked and listed with
  their hashes in a manifest (`runs/r16/handoff_manifest.txt`,
  `runs/r16/handoff_check.txt`). On the r18 and r19 databases the Liberty
  views, LEF and netlists came out with r16's hashes, and r19's SPEF files
  differ from r16's only in their date lines (`runs/r18/`, `runs/r19/`).
- The ECO round (`make eco`) on the r13 database, whose one slew miss it
  found with sign-off's extraction: eight cells resized, 36 nets routed
  again with no router violation after five passes, GDS made, and the
  whole sign-off run on the result passed (`runs/r13/eco_signoff_whole.txt`).
  The round's earlier non-convergence came from an antenna repair before
  the detailed route, which wrote global routes into the database as wires
  (SR-10).
- The ECO round through `make eco` itself, on the r15 database with its
  clock-gate slew miss. The first attempt reported the miss and ended with
  nothing to repair, since `repair_design` leaves clock nets alone (SR-11).
  The round now sizes up or splits clock nets over the limit and stops on
  any listed net that no repair changed, which it did with the clock step
  switched off. With it on, the net was split with a clone of its gate, 25
  hold buffers were added, the route and two antenna rounds ended clean,
  and the whole sign-off run on the result passed every group but the
  figure record, which holds r16's figures (1,294 excepted endpoints against
  1,298); setup +0.646 ns, hold +0.046 ns (`runs/r15/eco_round.txt`,
  `runs/r15/eco_signoff_whole.txt`).
- Mutant 109 (`!line_zero` stuck at 1 in `u_mcd.segment_done`), the one
  survivor of the draw, is proved to reach no port. The split proof (`make
  formal`, `formal/run.sh`) proves the search side and the fourteen event
  rules that the statistics side rests on, and the statistics side by
  k-induction over 40 steps with a relation between the two statistics
  copies. Cover tasks under the same assumptions, with their assertions
  checked along the trace since 910018c (SR-13, since SBY had left them
  out), reach the mutant's own line 0 handoff in the search miter and, in
  the statistics miter, read-outs
  of the tracked word after the mutant's own segments. A simulated field,
  replayed on the search miter's field cover model with every assumption
  and assertion checked at each step, reaches the end of the field's front
  end after that handoff (`formal/field_witness.py`, step 2300 of 2501; it
  fails on a witness without the reset and on a cut one). With
  `PROVE_MUTANT=observable` the proof fails on a mutant that drops line 1's
  segments, as it should, and the top-level bench, run on the RTL and on
  that mutant (`formal/observable_bench.py`, the `bench` step of
  `PROVE_MUTANT=observable`), passes all ten runs on the RTL and fails all
  ten on the mutant at the first weave map's region 0 entry, so the mutant
  that the proof sees reaches a port (clean clone of b536db0,
  `runs/formal/observable_b536db0.txt`; SR-14). `make formal` passed all 25 tasks and the witness
  in clean clones of 910018c, add9c91 and ba0f16a in 29, 24 and 24
  minutes, and the observable mutant failed the `clean` task in 36 s, 26 s
  and (at b536db0) 24 s
  (`runs/formal/make_formal_910018c.txt`,
  `runs/formal/make_formal_add9c91.txt`,
  `runs/formal/make_formal_ba0f16a.txt`; *Verification*, Proof of mutant
  109).
- Mutants: the bench times `s_axis_tready` from every core reset release
  against the latency that *Galago-IVTC interface* (Resets) states, and
  catches mutants 17 and 91, which had survived (30 of 30 and 19 of 20 in
  the r11 to r16 and r18 to r20 sign-off runs).
- Rebuilds from a clean clone: the databases of r12, r14 and r15 were
  built by `make finish` in clean clones of their commits, from the
  technology set-up (83, 75 and 79 minutes), r11 in a clone of 7535e92
  that moved to 802f0d2 before its tree stage (88 minutes), and r16 from
  r15's placement in the same clone at 4821480 (52 minutes from the tree).
  `make signoff` from a clean clone of 834a4d2 built run r20 in 135
  minutes, with r19's placement and tree cell for cell, and from a clean
  clone of a380ed3 rebuilt it as run r21 in 162 minutes, equal byte for
  byte up to the final database and netlist.
  `make signoff` from clean clones of 6fd5d9b and ac6eab1 rebuilt r16 as
  runs r19 and r18 in 123 and 110 minutes, equal byte for byte up to the
  routed database and the final netlist, and from a
  clean clone of 4f998a2 rebuilt run r6 in 136 minutes, to the same
  figures.

Open:

- The own check that misses its bar (excerpts in `runs/r20/`, `runs/r19/`
  and `runs/spacing/`, row in `signoff/pending`). It has had more than three
  different attempts (runs r2 to r20, and trial t1), so it stays listed with
  its best figure and cause, and the design is not signed off:

  | Check | Bar | r20 result |
  |---|---|---|
  | Net capacitance, global route against OpenRCX | 90% of nets over 100 um within 10% | 51.3% within, median error 9.7% (r19: 43.7%): FAIL |

  The attempts were the layer table over routed lengths (r2 to r12, 39.5%
  in r12), the layer C over global-route lengths (r13 to r19, 46.4% at
  best, in r13), the layer models of `make cap-ceiling`, a spacing rule on
  the long nets (trial t1), and the layer C of the best count found on
  r19's nets (r20, 51.3%; the best layer model found on r20's own nets
  gives 51.8%). Coupling to other nets is 40% of a correlated net's
  extracted capacitance at the median in r19, and coupling to neighbours
  that each add over 0.5 fF spreads from 8% to 56% of it between the 10th
  and 90th percentiles (`scripts/coupling_share.py`), so the same length on
  the same layers gives different capacitance net by net. By class of net
  in r20, the signal nets are centred (median +0.1%, 53.8% within), the
  clock nets are estimated 10.4% high at the median (44.3% within) and the
  54 under the tree's non-default rule 30.7% high (1 within), and the
  estimate gives every net of a layer one C (SR-16). Setting a capacitance
  on the cuts left the estimate unchanged, so the model with cuts (56.0% on
  r20) is not open to the flow; with each gcell's route count the best
  found is 66.1%, and 77.6% even with the routed wire's lengths and counts
  (`runs/r20/cap_ceiling.txt`; a search, not a proven maximum). In trial
  t1 (`make spacing-trial`, on r19's tree database), a rule that keeps the
  adjacent track empty beside 4,333 long nets cut the coupling share to 24%
  at the median and raised the flow's figure from 42.6% to 54.1% and the
  best count found to 64.1% (81.0% with gcell counts), after the router's
  first pass only: that pass took 62 minutes against under 7 without the
  rule and left 117,486 violations against 20,091, so the full route was
  not run and the flow keeps no rule. No model found reaches the bar from
  global routing, and the flow's estimate stays the layer one, since
  OpenROAD estimates parasitics only by layer.
- The solver has not reached the search miter's cover of a complete field
  after the mutant's own handoff (`cover_field`): the shortest field's
  front end lasts over 2,266 solver steps, and it had no result for the
  first step checked after 30 minutes. The cover is shown reachable by one
  simulated field of one geometry, replayed on the task's model, which
  shows the assumptions consistent with a complete field, not every field.
- The clock-net step's guard against splitting below a slow net reads only
  pins that Liberty marks as clock pins, which no buffer input is, so it
  holds no buffer back. Since r16 a clock gate's net takes one clone a
  pass, and `_35044_` ended at 0.448 ns by the step's estimate (0.495 ns
  in the flow's extraction at the slow corner, under the 0.75 ns limit).
  Holding every buffer fed by a slow gate moved the load one level down in
  a trial (SR-9).
- The ECO round's retry after DRT-1231 has not met a case. Its clock-net
  split places the clone by estimate and adds hold buffers on an estimate
  without wire for the nets that it changed, so its result rests on the
  sign-off run after it (on r15, hold fell from +0.106 to +0.046 ns). The
  round on r15 ran in a copy of r16's build folder with r15's databases
  put back and the route stamp written again, since no clone held r15's
  build at its own commit.
- The tree builder of this OpenROAD moves clock gates that synthesis
  inferred to the middle of the nets that they drive (`_71433_` by about
  440 um in r14), away from their enable logic. The repair after the tree
  step buffers those enables; no option of `clock_tree_synthesis` turns
  the move off.
- The tree step adds stages of one `clkbuf_16`, about 0.22 ns at the slow
  corner, so an early port register less than a stage short of its group
  stays where it is. The port spread is also widened by the clock
  estimate's per-pin error after routing (0.044 ns standard deviation at
  the port registers in r15), and repairs later in the stage moved it from
  0.212 to 0.290 ns by estimate in r15 (routed 0.380, a miss of the 0.3 ns
  project bar); in r16 to r19 it routed at 0.249 ns, and in r20, with the
  same tree and a new route, at 0.267 ns.
- A repair of slew and load after antenna repair in global routing stops with
  EST-0104 in this OpenROAD, and `repair_design` at a 50% slew margin
  crashed (a stack overflow in the timer's levelization) or stalled, so the
  diode load is handled by sizing up drivers directly. At 20% it runs
  before the tree, and at 35% after it.
- The hand-off Liberty views carry no derate, since `write_timing_model`
  sets the SDC's derates aside (rechecked on r14: a view without derates
  equals the derated one), and the abstract LEF obstructs met5 over the
  whole block; both are stated in *Galago-IVTC integration notes*
  (Hand-off views).
- The soft region guide for the search array is not applied. With the
  search array's registers in a region of any type, this OpenROAD's global
  placement counts 2,065,368 um2 of fixed cells against the 1,380,368 um2
  region, which holds 22,976 um2 of taps, sets the region's density to
  -0.1 and diverges (GPL-0302, GPL-0307; `make region-trial`, run on the
  r18 database, `runs/region/region_trial.txt`).

## Using the repository

You need the tools of this machine kind: `signoff` (the project's sign-off
command, required), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and the sky130A PDK with
sky130_sram_macros in `$PDK_ROOT`.

The test command is `bash .ci/run`. It runs the reference model's
self-test, `signoff run signoff/galago_ivtc.toml --only
lock,design,bench,coverage,mutants`, the flow through placement,
`signoff run --early` on the placed database, and the floorplan and scan check.
The function checks run on 6 jobs (`CI_SIDE_THREADS`) beside the
placement, and the early check beside the floorplan check. It passed in 23
minutes with `CI_THREADS=8` on a fresh clone of a380ed3, with the same placed
database as r20's, and the placement took 1,245 s. On a fresh clone of
332d6e0, which adds only records and README text to a380ed3, it passed in 31 minutes
with the same placed database, and every step ran slower (placement 1,697
s, its global placement 1,238 s of CPU time against 950 s on a380ed3), so
the machine's speed, not the flow, sets the spread. Before a380ed3 the steps
ran one after another, and CI passed in 18 to 31 minutes from 7a67e06 to
72190df. The 31 minutes on 72190df came from a slow machine rather than from
the flow, since every step took 29% to 52% longer than on 8746d65
(placement 1,471 s against 967 s), the function checks too, whose inputs are
the same in both commits. Every CI run had an
empty `HOME` and no other environment than `PATH`, `PDK_ROOT` and
`FLOW_HOME` (`CI_THREADS` sets the placement's thread count, 8 by default).
It does not run the clock tree, routing or
the whole sign-off run, which `make signoff` does. In runs r15 and r16 the
stages took: synthesis and floorplan 2 minutes, placement 13 minutes on 8
threads, the tree 5 to 6 minutes on 6 threads, global routing 8 and detailed
routing 36 to 48 on 7 threads, finishing 4, and the whole sign-off run 29
on 8 jobs, with the own checks and the hand-off views beside it (about 25
minutes). The Makefile pins the thread counts of r6 to r16 (`NUM_CORES` 8,
`CTS_CORES` 6, `ROUTE_CORES` 7), since the router's result depends on them.

| Command | What it does |
|---|---|
| `make synth` | Technology set-up and synthesis |
| `make place` | Floorplan, power grid, scan flops and placement |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make fourstate` | Four-state simulation: no control output unknown after reset |
| `make scan-shift` | Shift simulation through every scan chain of the final netlist |
| `make cts route finish` | Clock tree, routing, fill and GDS |
| `make handoff` | Hand-off views in `build/handoff` from the final database: GDS, abstract LEF, netlists, SDC, and per corner a SPEF and a Liberty view of each mode, checked and listed in a manifest (`make handoff-views` only reads the final files) |
| `make rc-fit`, `make rc-fit-global`, `make rc-fit-placement` | Fit the per-layer RC over routed lengths, the layer C over global-route lengths (nets over 100 um, which the table's C follows) and the placement estimate's wire RC over Steiner lengths to the final SPEF; part of the own checks |
| `make cap-ceiling` | The best count within 10% found for each layer model (least squares, trimmed refits and scaling; a search, not a proven maximum) to the capacitance correlation's nets, from the tables of the checks above, also with each gcell's count of global routes from the route guide, and the layer C of the best count for the layer model, which the set-up's table takes since r20; part of the own checks |
| `make spacing-trial` | Trial t1: the tree database routed again with the long signal nets under a spacing rule, and r19's global route as it is, each through the router's first pass, then the capacitance correlation, both RC fits, the layer models and the coupling report on each; about 1 h 40 min; not among the own checks |
| `make coupling-share-bad` | The coupling report (`scripts/coupling_share.py`) must stop on a SPEF with an unknown capacitance unit |
| `make own-checks` | The own checks on the routed, extracted database |
| `make eco` | ECO round on the routed database with sign-off's extraction (on r13 it routed clean and signed off; not in the sign-off chain) |
| `make region-trial` | Global placement of the database after pin placement with the search array's registers in a region (`REGION_TYPE`), a trial that fails in this OpenROAD; not among the own checks |
| `make formal` | Split proof of mutant 109 (search side, event rules, statistics side, covers and the field witness), about 29 minutes; `PROVE_MUTANT=observable` runs the `clean` task on a mutant that must fail it and the top-level bench on the RTL and that mutant, about 1 minute; not among the own checks |
| `make signoff` | Everything, then the whole sign-off run and the own checks |
| `python3 model/gen_cases.py` | Regenerates the bench scenarios from the reference model |

Documents: `doc/specification.rst` (the plan), `doc/interface.rst` (ports,
registers and behaviour), `doc/microarchitecture.rst`, `doc/integration.rst`,
`doc/verification.rst` and `doc/design_review.rst`. Run records are in
`runs/`.
