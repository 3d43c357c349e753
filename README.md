# Galago-IVTC

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
encoder. It takes fields n, n-1 and n-2 of 10-bit luma on one AXI4-Stream,
scores combing and a motion-compensated field difference in 32 regions, locks
3:2 and 2:2 cadence over ten fields, and sends the weaver a 33-entry weave map
for every field. Configuration and status travel on a daisy-chained register
ring with its own 25 MHz clock. The core runs at 81 MHz on sky130hd, as one
flat block with seven SRAM macros.

![Placed layout, run p1](runs/img/p1_placed.png)

The design is **not signed off**. It has been placed and trial-routed, but no
whole `signoff run` has been made yet.

## Targets and results

Figures come from the runs named, on the files of the commit named (runs are
recorded in `runs/runs.rst`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | WNS >= 0 at 12.35 ns | +2.02 ns at placement, ideal clocks | p1, 74a6227 |
| Hold | >= 0 | +0.135 ns at placement, ideal clocks | p1, 74a6227 |
| Line throughput (`bench_line_cycles`) | at most 1,920 cycles | 1,920 | bench, a502169 |
| Map latency (`bench_map_latency_cycles`) | at most 4,000 cycles | 391 | bench, a502169 |
| Starting utilization (cells, taps, macros) | 46% | 45.8% | p1, 74a6227 |
| Placed cells | about 36,000 planned | 54,122 (51,504 synthesized) | p1, 74a6227 |
| Global route overflow, met1 to met4 | 0 | 0 | r1, 74a6227 |
| Static IR drop | 3% per rail | not measured | |
| Idle standard-cell power | at most 15% of full load | not measured | |
| Net capacitance, global route against extracted | within 10% for 90% of nets over 100 um | not measured | |
| Post-CTS slack of the 100 worst endpoints against routed | within 0.4 ns | not measured | |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | signoff --only mutants, e4b608c |
| Coverage | 90% of lines and branches | passed (3 of 3 items) | signoff --only coverage, a502169 |

## Closed and open

Closed at this commit:

- The interface, plan, microarchitecture, integration and verification
  documents in `doc/`, and the design review table with every DR and SR row.
- The reference model (`model/`), which generates the ten bench scenarios in
  `tests/cases/`, and its self-test (68 checks).
- The full RTL at `SEARCH_WIDTH` = 33, and the top-level bench: all ten runs
  pass on the RTL, coverage passes, and the mutant bars are met.
- Constraints for both modes, the generated technology set-up, synthesis,
  floorplan, power grid, scan flops and placement. Placed timing meets the
  period, `signoff run --early` passes in both modes, and the floorplan and scan
  check passes (and fails on its bad input).
- The four-state check (`make fourstate`), which found that `map_last` and
  `ring_out_start` had no reset. Both now have one.

Open:

- `SEARCH_WIDTH` is still 33. The placed cell count is 54,122 against the
  estimate of 36,000, so the specification's rule (the value nearest 36,000
  placed cells) points at 25. The cause is the delay-oriented synthesis, which
  maps to about 1.8 times the cells of an area mapping. The two area
  mappings tried give 29,115 and 34,828 cells but miss the period by 2.56 ns and
  1.25 ns at placement. The choice waits for the RTL changes that would let an
  area mapping meet timing.
- The soft region guide for the search array is not applied: global placement
  diverges (GPL-0304, GPL-0305, GPL-0307) with every region type that this
  OpenROAD offers. The array sits in the band between its macros without it.
- Scan chains are not stitched, so the scan shift simulation
  (`make scan-shift`) has only run on its own small netlists and on a netlist
  stitched outside the flow.
- The clock tree, routing and finishing stages (`make cts route finish`) ran
  once as trial r1 without scan chains. Nothing after detailed routing has been
  measured: no extraction, no sign-off timing, IR drop, power, DRC or LVS, and no
  correlation figures. `make signoff` is written but has not been run.
- The SRAM capture-skew check of review item SR-1 is not written yet.
- The idle-power, capacitance-correlation and slack-correlation scripts are
  not written yet.

## Using the repository

You need the tools of this machine kind: `signoff` (the project's sign-off
command, required), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and the sky130A PDK with
sky130_sram_macros in `$PDK_ROOT`.

The test command is `bash .ci/run`. It runs the reference model's
self-test, `signoff run signoff/galago_ivtc.toml --only
lock,design,bench,coverage,mutants`, the flow through placement,
`signoff run --early` on the placed database, and the floorplan and scan check.
It takes about 40 minutes on 4 threads (`CI_THREADS` sets the count).

| Command | What it does |
|---|---|
| `make synth` | Technology set-up and synthesis |
| `make place` | Floorplan, power grid, scan flops and placement |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make fourstate` | Four-state simulation: no control output unknown after reset |
| `make scan-shift` | Shift simulation through every scan chain of the final netlist |
| `make cts route finish` | Clock tree, routing, fill and GDS |
| `make signoff` | Everything, then the whole sign-off run |
| `python3 model/gen_cases.py` | Regenerates the bench scenarios from the reference model |

Documents: `doc/specification.rst` (the plan), `doc/interface.rst` (ports,
registers and behaviour), `doc/microarchitecture.rst`, `doc/integration.rst`,
`doc/verification.rst` and `doc/design_review.rst`. Run records are in
`runs/`.
