# Galago-IVTC

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
encoder. It takes fields n, n-1 and n-2 of 10-bit luma on one AXI4-Stream,
scores combing and a motion-compensated field difference in 32 regions, locks
3:2 and 2:2 cadence over ten fields, and sends the weaver a 33-entry weave map
for every field. Configuration and status travel on a daisy-chained register
ring with its own 25 MHz clock. The core runs at 81 MHz on sky130hd, as one
flat block with seven SRAM macros.

![Placed layout, run p2](runs/img/p2_placed.png)

The design is **not signed off**. It has been placed with stitched scan
chains, given a clock tree and routed with no router violations (run r2), but no
whole `signoff run` has been made yet, and the correlation figures miss.

## Targets and results

Figures come from the runs named, on the files of the commit named (runs are
recorded in `runs/runs.rst`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | WNS >= 0 at 12.35 ns | +0.721 ns routed and extracted, both modes, `signoff --only slack` (+1.84 ns at placement) | r2, 11bc830 (p2) |
| Hold | >= 0 | +0.036 ns routed and extracted, `signoff --only slack` | r2, 11bc830 |
| Line throughput (`bench_line_cycles`) | at most 1,920 cycles | 1,920 | bench, 48bc8ae |
| Map latency (`bench_map_latency_cycles`) | at most 4,000 cycles | 387 | bench, 48bc8ae |
| Starting utilization (cells, taps, macros) | 46% | 46.3% | p2, 23d5d48 |
| Placed cells | about 36,000 planned | 43,390 at `SEARCH_WIDTH` 25 (41,387 synthesized); 54,122 at 33 | p2, 23d5d48; p1, 74a6227 |
| Scan chains | 7 on `core_clk` within 10%, 1 on `ring_clk` | 636 to 637 flops, ring chain 276 | p2, 23d5d48 |
| Global route overflow, met1 to met4 | 0 | 0 | r2, 11bc830 |
| Static IR drop | 3% per rail | not measured | |
| Idle standard-cell power | at most 15% of full load | 4.90% (1.514 mW idle, 30.874 mW load), final netlist with SPEF, `scripts/idle_power.py` | r2, 11bc830 |
| SRAM capture margin (SR-1) | >= 0 | 0.935 ns worst, fast corner | r2, 11bc830 |
| Net capacitance, global route against extracted | within 10% for 90% of nets over 100 um | 31.7% (miss) | r2, 11bc830 |
| Post-CTS slack of the 100 worst endpoints against routed | within 0.4 ns | 36 of 100 beyond, mean -0.558 ns (miss) | r2, 11bc830 |
| Mutants | 26 of 30 and 14 of 20 | passed | signoff --only coverage,mutants, 48bc8ae |
| Coverage | 90% of lines and branches | passed (3 of 3 items) | signoff --only coverage,mutants, 48bc8ae |

## Closed and open

Closed at this commit:

- The interface, plan, microarchitecture, integration and verification
  documents in `doc/`, and the design review table with every DR and SR row.
- The reference model (`model/`), which generates the ten bench scenarios in
  `tests/cases/`, and its self-test (68 checks).
- `SEARCH_WIDTH` is set to 25 from the cell count (41,387 synthesized and
  43,390 placed, against 51,504 and 54,122 at 33). The bench, coverage and
  mutants pass at 25.
- Constraints for both modes, the generated technology set-up, synthesis,
  floorplan, power grid, scan flops, placement and scan stitching. Placed
  timing meets the period, `signoff run --early` passes in both modes, and the
  floorplan and scan check passes, including the chain items, and fails on its
  two bad inputs (a flipped macro and a broken chain).
- The four-state check (`make fourstate`).
- The clock tree, global and detailed routing of run r2: no global-route
  overflow, no detailed-route violations.

Open:

- No whole `signoff run` has been made. Run r2 routed the design and wrote
  the final database, DEF, netlist, SPEF and GDS. A partial run,
  `signoff run --only parasitics,slack,clocks,electrical,placement,routing,antenna,macros`,
  on that database gave slack PASS (45 of 45 items, setup +0.721 ns, hold
  +0.036 ns), placement, routing, macros and parasitics PASS, and antenna,
  electrical and clocks FAIL (below). Gate simulation, equivalence, crossings,
  power, IR drop, DRC and LVS have not been run on it. The misses that are
  known stand in signoff/pending.
- Electrical: 426 pins over the 0.75 ns slew limit at the slow corner, the
  worst on the clock root's input (1.122 ns at `clkbuf_0_core_clk/A`, fed over
  a long wire from the west-edge port), and `dout0[2]` of the statistics SRAM
  driving 28.88 fF against its 27.56 fF limit (r2).
- Clocks: `core_clk` port-register skew 0.524 ns at the slow corner (at most
  0.5), and clock slew of 318 ps at the typical corner on 51 sinks (at most
  150 ps) (r2).
- Antenna: three nets into `u_line_store.u_old_b` (`din0[13]`, `din0[17]` and
  one more) break the met4 ratio (17,520 against 12,698 on `din0[13]`), left
  after the flow's last repair round in detailed routing (r2).
- The own checks ran on the routed, extracted database of r2 (excerpts in
  `runs/r2/`):

  | Check | Bar | r2 result |
  |---|---|---|
  | Net capacitance, global route against OpenRCX | 90% of nets over 100 um within 10% | 31.7% within, median error 17.8%, 837 of 3,775 nets unmatched: FAIL |
  | Setup slack, 100 worst endpoints after the tree against routed | each within 0.4 ns | 36 beyond, mean offset -0.558 ns: FAIL |
  | Clock skew, slow corner | project bars 0.5 ns (registers), 0.3 ns (port registers) | 1.121 ns and 1.011 ns on `core_clk`: FAIL |
  | Clock skew, fast corner | as above | 0.455 ns and 0.429 ns: FAIL at the port registers |
  | SRAM capture (SR-1) | margin >= 0 at both corners | worst 0.935 ns (fast, `u_line_store.u_mid_b`): PASS |
  | Scan shift, final netlist | no lost or repeated bit | 8 chains (637, 636 x 6, 276): PASS |
  | Idle power | at most 15% of full load | 4.90% of load: PASS |

- Review item SR-1 is only partly met. The capture-skew check passes, but the
  capture registers of the statistics SRAM sit behind a further clock gate that
  synthesis inferred, against the rule that they share the macro's own gated
  clock. Their clock arrives 0.39 ns after the macro's at the slow corner (r2).
- Review item DR-2 is only partly met. Synthesis merged the enable registers of
  the search and field gates into one flop, and the enable flops lie 300 to
  500 um from their gates instead of beside them.
- The per-layer RC of the technology set-up has not been fitted to this block.
  The fit script works on a small design, where the global-route lengths came
  out about 20% longer than the routed ones.
- RTL freeze is not declared. The SR-1 and DR-2 items above may still call for
  RTL changes.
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
It took 33 minutes on 4 threads at a5659bf (`CI_THREADS` sets the count).

| Command | What it does |
|---|---|
| `make synth` | Technology set-up and synthesis |
| `make place` | Floorplan, power grid, scan flops and placement |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make fourstate` | Four-state simulation: no control output unknown after reset |
| `make scan-shift` | Shift simulation through every scan chain of the final netlist |
| `make cts route finish` | Clock tree, routing, fill and GDS |
| `make own-checks` | The own checks on the routed, extracted database |
| `make signoff` | Everything, then the whole sign-off run and the own checks |
| `python3 model/gen_cases.py` | Regenerates the bench scenarios from the reference model |

Documents: `doc/specification.rst` (the plan), `doc/interface.rst` (ports,
registers and behaviour), `doc/microarchitecture.rst`, `doc/integration.rst`,
`doc/verification.rst` and `doc/design_review.rst`. Run records are in
`runs/`.
