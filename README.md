# Galago-IVTC

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
encoder. It takes fields n, n-1 and n-2 of 10-bit luma on one AXI4-Stream,
scores combing and a motion-compensated field difference in 32 regions, locks
3:2 and 2:2 cadence over ten fields, and sends the weaver a 33-entry weave map
for every field. Configuration and status travel on a daisy-chained register
ring with its own 25 MHz clock. The core runs at 81 MHz on sky130hd, as one
flat block with seven SRAM macros.

![Routed layout, run r6 (cells only, fill in green)](runs/img/r6_routed.png)

The whole `signoff run` on run r6 ends in **SIGNOFF PASS**: all 29 groups
pass at the specification's limits, with DRC, LVS, clocks, slack in both
modes at every corner, slew, load and fanout, IR drop, power, equivalence,
the bench, coverage and mutants among them. Run r6 rebuilt the tree from the
r3 placement with two new steps (delay chains above late registers taken out,
clones moved beside lone far registers), then routing, fill and GDS. The
project's own checks still miss three of their bars (net-capacitance and
post-CTS slack correlation, and the own clock report's skew bars), listed
under Open and in `signoff/pending` as the project's own rows.

## Targets and results

Figures come from the runs named, on the files of the commit named (runs are
recorded in `runs/runs.rst`). Run r6 ran on the flow inputs of 4f998a2 from
the placement of r3 (placement inputs unchanged since af6b851); its whole
sign-off run (`--record`) ran on that database with the configuration of
d932dbf, which changed only the pending list, and the own checks ran beside
it on the same database.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | WNS >= 0 at 12.35 ns | +0.686 ns routed and extracted, both modes, `signoff` slack 45 of 45 items | r6, 4f998a2 |
| Hold | >= 0 | +0.088 ns routed and extracted (fast corner, `u_line_store.old_b_hold[8]` into `u_mcd.tap_row[0][192]`), `signoff` slack | r6, 4f998a2 |
| Line throughput (`bench_line_cycles`) | at most 1,920 cycles | 1,920 | r6 sign-off run, d932dbf |
| Map latency (`bench_map_latency_cycles`) | at most 4,000 cycles | 387 | r6 sign-off run, d932dbf |
| Starting utilization (cells, taps, macros) | 46% | 46% | r3, af6b851 (same placement in r6) |
| Placed cells | about 36,000 planned | 43,390 at `SEARCH_WIDTH` 25 (41,387 synthesized); 54,122 at 33. Runs r3 to r6: 41,156 synthesized, 47,662 placed at sign-off | p2, 23d5d48; p1, 74a6227; r6 sign-off run |
| Scan chains | 7 on `core_clk` within 10%, 1 on `ring_clk` | 636 to 637 flops, ring chain 276, shift simulation of the final netlist passes | r6, 4f998a2 |
| Global route overflow, met1 to met4 | 0 | 0 (2,096,806 um) | r6, 4f998a2 |
| Detailed route | no violation | 0 violations, 0 antenna nets | r6, 4f998a2 |
| Slew, load, fanout (`signoff` electrical) | Liberty and SDC limits | every item passes | r6 sign-off run, d932dbf |
| Port-register clock arrival | within 0.5 ns of the mean at every corner | 0.316 ns at ss, 0.183 at tt, 0.126 at ff, none of 117 over (r4: 0.598 ns, 36 over) | r6 sign-off run, d932dbf |
| Clock-pin slew at tt | at most 150 ps | 142 ps, no pin over (r4: 163 ps on 2 pins) | r6 sign-off run, d932dbf |
| Static IR drop | 3% per rail | 0.218% (3.92 mV) on VPWR, 0.214% on VGND, fed at the met5 strap ends | r6 sign-off run, d932dbf |
| DRC, LVS | clean | DRC 0 violations (236 KLayout rules), LVS clean (46,857 nets) | r6 sign-off run, d932dbf |
| Power, workload at tt | reported | 79.8 mW (47.6 mW in the SRAMs) | r6 sign-off run, d932dbf |
| Idle standard-cell power | at most 15% of full load | 5.68% (1.811 mW idle, 31.890 mW load), final netlist with SPEF, `scripts/idle_power.py` | r6, 4f998a2 |
| SRAM capture margin (SR-1) | >= 0 | 0.876 ns worst (fast, `u_line_store.u_mid_b`) | r6, 4f998a2 |
| Register clock skew, own clock report at ss | 0.5 ns (project's target) | 0.585 ns on `core_clk` (miss; r4: 1.058) | r6, 4f998a2 |
| Net capacitance, global route against extracted | within 10% for 90% of nets over 100 um | 39.6% (miss) | r6, 4f998a2 |
| Post-CTS slack of the 100 worst endpoints against routed | within 0.4 ns | 66 of 100 beyond, mean -0.430 ns (miss) | r6, 4f998a2 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20, three survivors listed in `doc/verification.rst` | r6 sign-off run, d932dbf |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches (480 of 482) | r6 sign-off run, d932dbf |

## Closed and open

RTL freeze is declared at 387d3c8. The last RTL changes were made there, each
for a finding: the statistics capture register loads in every cycle, so that
synthesis gives it no clock gate (SR-1), and the root gates' enable registers
are kept apart, since synthesis had merged the field and search enables into
one flop (DR-2). Later RTL changes need a reason from a report, a review or a
failing test. Runs r4 to r6 changed no RTL.

Closed:

- The interface, plan, microarchitecture, integration and verification
  documents in `doc/`, the design review table with every DR and SR row, and
  the stage setup margins, derived in the specification.
- The reference model (`model/`), which generates the ten bench scenarios in
  `tests/cases/`, and its self-test (68 checks).
- Constraints for both modes, the generated technology set-up with the per-layer
  RC fitted to OpenRCX extraction of r2 (`scripts/rc_fit.py`; a refit on r6
  changes the metal layers by at most 2.1% and was not applied), synthesis,
  floorplan, power grid, scan flops, placement and scan stitching.
- The clock tree with the root gates and their enable flops at the core
  centre, the clock-net repair after it (`flow/clock_nets.tcl`, with clones
  moved beside lone far registers), the port-register and register-spread
  step (`flow/port_skew.tcl`), SRAM input and output buffers, port buffers
  beside their ports, global and detailed routing, antenna repair with the
  drivers of diode-laden nets sized up, fill and GDS (run r6).
- The whole sign-off run of r6: `SIGNOFF PASS`, 29 groups passed, none
  pending (`runs/r6/signoff_whole.txt`). The clocks misses of r4 (port
  registers 0.598 ns from their mean, two clock pins at 163 ps) are closed.
- Own checks on r6: four-state simulation, scan shift through all eight
  chains, SRAM capture skew (SR-1) and idle power pass.

Open:

- The own checks that miss their bars (excerpts in `runs/r6/`, rows in
  `signoff/pending`):

  | Check | Bar | r6 result |
  |---|---|---|
  | Net capacitance, global route against OpenRCX | 90% of nets over 100 um within 10% | 39.6% within, median error 13.4%: FAIL |
  | Setup slack, 100 worst endpoints after the tree against routed | each within 0.4 ns | 66 beyond, mean offset -0.430 ns: FAIL |
  | Clock skew, slow corner | project bars 0.5 ns (registers), 0.3 ns (port-register spread) | 0.585 ns and 0.500 ns on `core_clk`, 0.355 ns on the `ring_clk` port registers: FAIL |
  | Clock skew, fast corner | as above | 0.257 ns and 0.198 ns on `core_clk`: pass |

  Global routing gives a net 8% more length than detailed routing at the
  median and 32% more at the 90th percentile (r2), so no layer RC table can
  bring 90% of nets within 10%. This bar needs a different estimate, or
  stays a miss. The register-spread step only takes delay out above late
  registers; the earliest ones (`u_line_store.gather_n[9]`) are below no
  delay buffer, and no delay is added above them.
- The ECO round (`make eco`) is written but does not work: on the r3
  database its detailed route began from 58,714 violations that did not
  fall, then stopped with DRT-1231. It is not in the sign-off chain, and run
  r6 needed no ECO.
- A repair of slew and load after antenna repair in global routing stops with
  EST-0104 in this OpenROAD, and `repair_design` at a 50% slew margin
  crashed (a stack overflow in the timer's levelization) or stalled, so the
  diode load is handled by sizing up drivers directly.
- `make signoff` from a clean clone: see "Using the repository" for the run
  of 4f998a2.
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
It took 32 minutes with `CI_THREADS=6` on a fresh clone of b551f67, with an
empty `HOME` (`CI_THREADS` sets the count, 8 by default). It does not run the clock tree, routing or the whole sign-off run,
which `make signoff` does. In run r6 the stages took: the tree 5 minutes on
6 threads, global routing 10 and detailed routing 51 on 7 threads (61
together), finishing 4, and the whole sign-off run 40 on 8 threads, with the
own checks beside it (about 32 minutes); synthesis and placement took about
40 minutes in r3. The Makefile pins the thread counts of r6 (`NUM_CORES` 8,
`CTS_CORES` 6, `ROUTE_CORES` 7), since the router's result depends on them.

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
