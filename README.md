# Galago-IVTC

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
encoder. It takes fields n, n-1 and n-2 of 10-bit luma on one AXI4-Stream,
scores combing and a motion-compensated field difference in 32 regions, locks
3:2 and 2:2 cadence over ten fields, and sends the weaver a 33-entry weave map
for every field. Configuration and status travel on a daisy-chained register
ring with its own 25 MHz clock. The core runs at 81 MHz on sky130hd, as one
flat block with seven SRAM macros.

![Routed layout, run r4 (cells only, fill in green)](runs/img/r4_routed.png)

The design is **not signed off**. Run r4 took it from the r3 placement
through a repaired clock tree, routing, fill and GDS, and the whole
`signoff run` on it passed 27 groups, DRC, LVS and every slew, load and
fanout item among them. Clocks stay open (listed in `signoff/pending`): the
port registers of `core_clk` spread 0.598 ns from their mean at the slow
corner (at most 0.5), and two clock pins reach 163 ps at the typical corner
(at most 150). The run's only failure was the electrical pending row, which
nothing failed under any more and which is now removed; a partial run with
the new list gave `PASS electrical` and `OPEN clocks`. Three own
correlation and skew checks miss their bars.

## Targets and results

Figures come from the runs named, on the files of the commit named (runs are
recorded in `runs/runs.rst`). Run r4 ran on the flow inputs of 49804bf from
the placement of r3 (placement inputs unchanged since af6b851); its whole
sign-off run and own checks ran on that database with the configuration of
a4560d8, which changed no flow input.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | WNS >= 0 at 12.35 ns | +0.725 ns routed and extracted, both modes, `signoff` slack 45 of 45 items | r4, 49804bf |
| Hold | >= 0 | +0.075 ns routed and extracted (fast corner, `s_axis_tdata[5]` into the stream slots), `signoff` slack | r4, 49804bf |
| Line throughput (`bench_line_cycles`) | at most 1,920 cycles | 1,920 | r4 sign-off run, a4560d8 |
| Map latency (`bench_map_latency_cycles`) | at most 4,000 cycles | 387 | r4 sign-off run, a4560d8 |
| Starting utilization (cells, taps, macros) | 46% | 46% | r3, af6b851 (same placement in r4) |
| Placed cells | about 36,000 planned | 43,390 at `SEARCH_WIDTH` 25 (41,387 synthesized); 54,122 at 33. Runs r3 and r4: 41,163 synthesized | p2, 23d5d48; p1, 74a6227; r3 |
| Scan chains | 7 on `core_clk` within 10%, 1 on `ring_clk` | 636 to 637 flops, ring chain 276, shift simulation of the final netlist passes | r4, 49804bf |
| Global route overflow, met1 to met4 | 0 | 0 (2,106,121 um) | r4, 49804bf |
| Detailed route | no violation | 0 violations, 0 antenna nets | r4, 49804bf |
| Slew, load, fanout (`signoff` electrical) | Liberty and SDC limits | every item passes (r3: 158 slew pins over, one SRAM output at 55 fF) | r4 sign-off run, a4560d8 |
| Static IR drop | 3% per rail | 0.218% (3.92 mV) on VPWR, 0.214% on VGND, fed at the met5 strap ends | r4 sign-off run, a4560d8 |
| DRC, LVS | clean | DRC 0 violations (236 KLayout rules), LVS clean (47,215 nets) | r4 sign-off run, a4560d8 |
| Idle standard-cell power | at most 15% of full load | 5.98% (1.919 mW idle, 32.081 mW load), final netlist with SPEF, `scripts/idle_power.py` | r4, 49804bf |
| SRAM capture margin (SR-1) | >= 0 | 0.885 ns worst (fast, `u_line_store.u_mid_b`) | r4, 49804bf |
| Port-register clock arrival | within 0.5 ns of the mean at every corner | 0.598 ns at ss, 36 of 117 over (miss; r3 passed) | r4 sign-off run, a4560d8 |
| Clock-pin slew at tt | at most 150 ps | 163 ps on 2 pins (miss; r3: 322 ps on 72) | r4 sign-off run, a4560d8 |
| Net capacitance, global route against extracted | within 10% for 90% of nets over 100 um | 39.7% (miss) | r4, 49804bf |
| Post-CTS slack of the 100 worst endpoints against routed | within 0.4 ns | 62 of 100 beyond, mean -0.374 ns (miss) | r4, 49804bf |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20, three survivors listed in `doc/verification.rst` | r4 sign-off run, a4560d8 |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches (480 of 482) | r4 sign-off run, a4560d8 |

## Closed and open

RTL freeze is declared at 387d3c8. The last RTL changes were made there, each
for a finding: the statistics capture register loads in every cycle, so that
synthesis gives it no clock gate (SR-1), and the root gates' enable registers
are kept apart, since synthesis had merged the field and search enables into
one flop (DR-2). Later RTL changes need a reason from a report, a review or a
failing test. Run r4 changed no RTL.

Closed:

- The interface, plan, microarchitecture, integration and verification
  documents in `doc/`, the design review table with every DR and SR row, and
  the stage setup margins, derived in the specification.
- The reference model (`model/`), which generates the ten bench scenarios in
  `tests/cases/`, and its self-test (68 checks).
- Constraints for both modes, the generated technology set-up with the per-layer
  RC fitted to OpenRCX extraction of r2 (`scripts/rc_fit.py`; a refit on r4
  would change the metal layers by at most 2.1% and via3 by 4.4%, and was
  not applied), synthesis, floorplan, power grid, scan
  flops, placement and scan stitching.
- The clock tree with the root gates and their enable flops at the core
  centre, the clock-net repair after it (`flow/clock_nets.tcl`), SRAM input
  and output buffers, port buffers beside their ports, global and detailed
  routing, antenna repair with the drivers of diode-laden nets sized up, fill
  and GDS (run r4). `make signoff` rebuilds it all from a clean checkout and
  runs the whole sign-off run and the own checks.
- In the whole sign-off run of r4: lock, design, size, structure, bench,
  equiv, crossings, parasitics, grid, slack, corners, coverage, placement,
  antenna, constrained, exceptions, sdc, macros, routing, gatesim, power, rtl,
  mutants, ir, lvs, drc and goals pass (27 groups). Electrical failed only on
  its stale pending row, now removed.
- Own checks on r4: four-state simulation, scan shift through all eight
  chains, SRAM capture skew (SR-1) and idle power pass.

Open:

- Clocks (pending): the port registers of `core_clk` at the slow corner are
  up to 0.598 ns from their mean (36 of 117 over 0.5 ns). The late ones are
  the stream's capture slots behind two synthesis clock gates, whose outlying
  flops hang on long single wires from clones; the early ones are the
  stream's ungated control flops. Two clock pins reach 163 ps at the typical
  corner, the worst a lone flop 600 um from its clone (r4). The record in
  `runs/runs.rst` gives the next step.
- The own checks that miss their bars (excerpts in `runs/r4/`):

  | Check | Bar | r4 result |
  |---|---|---|
  | Net capacitance, global route against OpenRCX | 90% of nets over 100 um within 10% | 39.7% within, median error 13.4%: FAIL |
  | Setup slack, 100 worst endpoints after the tree against routed | each within 0.4 ns | 62 beyond, mean offset -0.374 ns: FAIL |
  | Clock skew, slow corner | project bars 0.5 ns (registers), 0.3 ns (port-register spread) | 1.058 ns and 1.002 ns on `core_clk`, 0.337 ns on the `ring_clk` port registers: FAIL |
  | Clock skew, fast corner | as above | 0.418 ns at the `core_clk` port registers: FAIL |

  Global routing gives a net 8% more length than detailed routing at the
  median and 32% more at the 90th percentile (r2), so no layer RC table can
  bring 90% of nets within 10%. This bar needs a different estimate, or
  stays a miss.
- The ECO round (`make eco`) is written but does not work: on the r3
  database its detailed route began from 58,714 violations that did not
  fall, then stopped with DRT-1231. It is not in the sign-off chain.
- A repair of slew and load after antenna repair in global routing stops with
  EST-0104 in this OpenROAD, and `repair_design` at a 50% slew margin
  crashed (a stack overflow in the timer's levelization) or stalled, so the
  diode load is handled by sizing up drivers directly.
- Run r4's detailed routing ran on 7 threads and was not repeated at the
  Makefile's default thread count, and `make signoff` has not yet been run as
  one command from a clean clone; the stages were run one by one.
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
which `make signoff` does. In run r4 the stages took: the tree 3 minutes,
global routing 9, detailed routing 50 on 7 threads, finishing 4, and the
whole sign-off run 45 on 8 threads, with the own checks beside it (about 35
minutes); synthesis and placement took about 40 minutes in r3.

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
