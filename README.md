# Galago-IVTC

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
encoder. It takes fields n, n-1 and n-2 of 10-bit luma on one AXI4-Stream,
scores combing and a motion-compensated field difference in 32 regions, locks
3:2 and 2:2 cadence over ten fields, and sends the weaver a 33-entry weave map
for every field. Configuration and status travel on a daisy-chained register
ring with its own 25 MHz clock. The core runs at 81 MHz on sky130hd, as one
flat block with seven SRAM macros.

Layout: not yet placed at this commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 12.35 ns, WNS >= 0 | not measured yet | |
| Line throughput (`bench_line_cycles`) | at most 1,920 cycles | not measured yet | |
| Map latency (`bench_map_latency_cycles`) | at most 4,000 cycles | not measured yet | |
| Starting utilization | 46% | not measured yet | |
| Static IR drop | 3% per rail | not measured yet | |
| Idle standard-cell power | at most 15% of full load | not measured yet | |
| Net capacitance, global route against extracted | within 10% for 90% of nets over 100 um | not measured yet | |
| Post-CTS slack of the 100 worst endpoints against routed | within 0.4 ns | not measured yet | |

## Status

The design is not signed off. See the closed and open items below and
`signoff/pending`.

## Using the repository

You need the tools of this machine kind: `signoff` (the project's sign-off
command, required), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys
with read_slang, Verilator, KLayout and the sky130A PDK with
sky130_sram_macros in `$PDK_ROOT`.

The test command is `bash .ci/run`. It runs the reference model's self-test,
`signoff run signoff/galago_ivtc.toml --only lock,design,bench,mutants`, the
flow through global placement, `signoff run --early` on the placed database
and the floorplan and scan check.

| Command | What it does |
|---|---|
| `make synth` | Technology set-up and synthesis |
| `make place` | Floorplan, power grid, scan flops and placement |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make cases` | Regenerates the bench scenarios from the reference model |

Documents: `doc/specification.rst` (the plan), `doc/interface.rst` (ports,
registers and behaviour), `doc/microarchitecture.rst`,
`doc/verification.rst`, `doc/design_review.rst`. Run records are in `runs/`.
