# Galago-IVTC

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
encoder. It takes fields n, n-1 and n-2 of 10-bit luma on one AXI4-Stream,
scores combing and a motion-compensated field difference in 32 regions, locks
3:2 and 2:2 cadence over ten fields, and sends the weaver a 33-entry weave map
for every field. Configuration and status travel on a daisy-chained register
ring with its own 25 MHz clock. The core runs at 81 MHz on sky130hd, as one
flat block with seven SRAM macros.

![Routed layout, run r3 (cells only, fill in green)](runs/img/r3_routed.png)

The design is **not signed off**. Run r3 took it from synthesis to a routed,
filled GDS with no router violations and no antenna violation, and the whole
`signoff run` on it passed 26 groups, DRC and LVS among them, with electrical
and clocks open (listed in `signoff/pending`). Three own correlation and skew
checks miss their bars.

## Targets and results

Figures come from the runs named, on the files of the commit named (runs are
recorded in `runs/runs.rst`). Run r3 ran on the flow inputs of af6b851, and
its whole sign-off run at 72e1967, which changed no flow input.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | WNS >= 0 at 12.35 ns | +0.788 ns routed and extracted, both modes, `signoff` slack 45 of 45 items (+1.92 ns at placement) | r3, af6b851 |
| Hold | >= 0 | +0.055 ns routed and extracted (shift mode, fast corner), `signoff` slack | r3, af6b851 |
| Line throughput (`bench_line_cycles`) | at most 1,920 cycles | 1,920 | r3 sign-off run, 72e1967 |
| Map latency (`bench_map_latency_cycles`) | at most 4,000 cycles | 387 | r3 sign-off run, 72e1967 |
| Starting utilization (cells, taps, macros) | 46% | 46% | r3, af6b851 |
| Placed cells | about 36,000 planned | 43,390 at `SEARCH_WIDTH` 25 (41,387 synthesized); 54,122 at 33. Run r3: 41,163 synthesized | p2, 23d5d48; p1, 74a6227; r3 |
| Scan chains | 7 on `core_clk` within 10%, 1 on `ring_clk` | 636 to 637 flops, ring chain 276, shift simulation of the final netlist passes | r3, af6b851 |
| Global route overflow, met1 to met4 | 0 | 0 (2,063,134 um) | r3, af6b851 |
| Detailed route | no violation | 0 violations, 0 antenna nets | r3, af6b851 |
| Static IR drop | 3% per rail | 0.206% (3.71 mV) on VPWR, 0.195% on VGND, fed at the met5 strap ends | r3 sign-off run, 72e1967 |
| DRC, LVS | clean | DRC 0 violations (236 KLayout rules), LVS clean (46,805 nets) | r3 sign-off run, 72e1967 |
| Idle standard-cell power | at most 15% of full load | 5.54% (1.619 mW idle, 29.221 mW load), final netlist with SPEF, `scripts/idle_power.py` | r3, af6b851 |
| SRAM capture margin (SR-1) | >= 0 | 0.778 ns worst (slow, `u_region_stats.u_sram`) | r3, af6b851 |
| Port-register clock arrival | within 0.5 ns of the mean at every corner | passes (`signoff` clocks port_skew items) | r3, af6b851 |
| Clock-pin slew at tt | at most 150 ps | 322 ps on 72 sinks (miss) | r3, af6b851 |
| Net capacitance, global route against extracted | within 10% for 90% of nets over 100 um | 37.9% (miss) | r3, af6b851 |
| Post-CTS slack of the 100 worst endpoints against routed | within 0.4 ns | 74 of 100 beyond, mean -0.471 ns (miss) | r3, af6b851 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20, three survivors listed in `doc/verification.rst` | 551cd6d |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | 551cd6d |

## Closed and open

RTL freeze is declared at 387d3c8. The last RTL changes were made there, each
for a finding: the statistics capture register loads in every cycle, so that
synthesis gives it no clock gate (SR-1), and the root gates' enable registers
are kept apart, since synthesis had merged the field and search enables into
one flop (DR-2). Later RTL changes need a reason from a report, a review or a
failing test.

Closed:

- The interface, plan, microarchitecture, integration and verification
  documents in `doc/`, the design review table with every DR and SR row, and
  the stage setup margins, derived in the specification.
- The reference model (`model/`), which generates the ten bench scenarios in
  `tests/cases/`, and its self-test (68 checks).
- Constraints for both modes, the generated technology set-up with the per-layer
  RC fitted to OpenRCX extraction of r2 (`scripts/rc_fit.py`), synthesis,
  floorplan, power grid, scan flops, placement and scan stitching.
- The clock tree, with the root gates and their enable flops at the core
  centre and the port wires buffered, global and detailed routing, antenna
  repair, fill and GDS (run r3). `make signoff` rebuilds it all from a clean
  checkout and runs the whole sign-off run and the own checks.
- In the whole sign-off run of r3: lock, design, size, structure, bench, equiv,
  crossings, coverage, parasitics, slack, corners, placement, antenna,
  constrained, exceptions, sdc, grid, routing, gatesim, macros, power, rtl,
  mutants, ir, lvs, drc and goals pass (26 groups; the run also failed
  antenna on a stale pending row for the antennas that r3 no longer breaks,
  which is now removed).
- Own checks on r3: four-state simulation, scan shift through all eight chains,
  SRAM capture skew (SR-1) and idle power pass.

Open:

- Electrical (pending): 158 pins over the 0.75 ns slew limit at the slow
  corner, the worst on `scan_out[6]` (0.864 ns) and on antenna diodes
  (0.857 ns), and `dout0[10]` of the cadence SRAM driving 55.24 fF against its
  27.56 fF limit, over an 820 um wire to the repair buffer that global-route
  repair placed far from the pin (r3). The next run should buffer the SRAM
  outputs at the pin, as the inputs now are.
- Clocks (pending): clock-pin slew of 322 ps at the typical corner on 72
  sinks (at most 150 ps). The worst leaf net of the search array's register
  tree has 13 sinks spread over 570 x 280 um; the tree builder's leaf
  diameter limit did not hold on it (r3).
- The own checks that miss their bars (excerpts in `runs/r3/`):

  | Check | Bar | r3 result |
  |---|---|---|
  | Net capacitance, global route against OpenRCX | 90% of nets over 100 um within 10% | 37.9% within, median error 14.3%: FAIL |
  | Setup slack, 100 worst endpoints after the tree against routed | each within 0.4 ns | 74 beyond, mean offset -0.471 ns: FAIL |
  | Clock skew, slow corner | project bars 0.5 ns (registers), 0.3 ns (port-register spread) | 1.034 ns and 0.910 ns on `core_clk`: FAIL |
  | Clock skew, fast corner | as above | 0.388 ns at the port registers: FAIL |

  Global routing gives a net 8% more length than detailed routing at the
  median and 32% more at the 90th percentile, so no layer RC table can bring
  90% of nets within 10%. This bar needs a different estimate, or stays a
  miss.
- The ECO round (`make eco`) is written but stops in detailed routing with
  DRT-1231 on the r2 database, so the last violations are not yet repaired on
  the routed database.
- A repair of slew and load after antenna repair in global routing stops with
  EST-0104 in this OpenROAD, so diode load is not repaired before routing.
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
It took 36 minutes on 4 threads at 374efab (`CI_THREADS` sets the count, 8 by
default). It does not run the clock tree, routing or the whole sign-off run,
which `make signoff` does in about four and a half hours with
`NUM_CORES=8` (three for the flow, one for the sign-off run, the rest for the
own checks, in run r3).

| Command | What it does |
|---|---|
| `make synth` | Technology set-up and synthesis |
| `make place` | Floorplan, power grid, scan flops and placement |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make fourstate` | Four-state simulation: no control output unknown after reset |
| `make scan-shift` | Shift simulation through every scan chain of the final netlist |
| `make cts route finish` | Clock tree, routing, fill and GDS |
| `make own-checks` | The own checks on the routed, extracted database |
| `make eco` | ECO round on the routed database (stops with DRT-1231, not in the sign-off chain) |
| `make signoff` | Everything, then the whole sign-off run and the own checks |
| `python3 model/gen_cases.py` | Regenerates the bench scenarios from the reference model |

Documents: `doc/specification.rst` (the plan), `doc/interface.rst` (ports,
registers and behaviour), `doc/microarchitecture.rst`, `doc/integration.rst`,
`doc/verification.rst` and `doc/design_review.rst`. Run records are in
`runs/`.
