# Galago-IVTC

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
encoder. It takes fields n, n-1 and n-2 of 10-bit luma on one AXI4-Stream,
scores combing and a motion-compensated field difference in 32 regions, locks
3:2 and 2:2 cadence over ten fields, and sends the weaver a 33-entry weave map
for every field. Configuration and status travel on a daisy-chained register
ring with its own 25 MHz clock. The core runs at 81 MHz on sky130hd, as one
flat block (`galago_ivtc`) with seven SRAM macros.

<img src="runs/img/r21_layout.png" width="640" alt="Final GDS of run r21, met1 to met5">

*Final GDS of run r21 (commit a380ed3; r22's draws the same bytes), met1 to met5: the six line-store
macros in the north and south rows, the statistics macro on the east edge, and
the search array's wire between them. Drawn by `make layout-picture`
(`flow/layout_picture.py`).*

## Status

**The design is not signed off.** The whole `signoff run` ends in **SIGNOFF
PASS** (29 groups, both modes, every corner) on run r22, `make signoff` in a
clean clone of b754bfa; no later commit changes a file that the build reads.
It rebuilt run r21 (clean clone of a380ed3) byte for byte in every database
but the global-route one, whose bytes differ while its dump and everything
read from it are the same (`runs/r22/rebuild_compare.txt`), and r21 had rebuilt
run r20 (clean clone of 834a4d2) byte for byte. One of the
project's own checks misses its bar: net capacitance from global routing
against extraction, 51.3% of nets within 10% against 90% required. It stands
in `signoff/pending` and under Open below. Every other own check passes.

## Targets and results

Figures are those of run r20 at 834a4d2, given again by runs r21 at a380ed3
and r22 at b754bfa, unless the row names another run. *Galago-IVTC status* (Figures and their
runs) says which files each run used; *Runs* holds the run records.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | WNS >= 0 at 12.35 ns | +0.610 ns routed and extracted, both modes (worst `s_axis_tuser[0]` into `u_stream_in.s_axis_tready`) | r20 834a4d2, r21 a380ed3, r22 b754bfa |
| Hold | >= 0 | +0.096 ns, fast corner | r20, r21, r22 |
| Line throughput | at most 1,920 cycles | 1,920 | r20, r21, r22 |
| Map latency | at most 4,000 cycles | 387 | r20, r21, r22 |
| Starting utilization (cells, taps, macros) | 46% | 46.4% | floorplan check in CI at 72190df, on r20's placement |
| Placed cells | about 36,000 planned | 43,390 at `SEARCH_WIDTH` 25, the smallest allowed (41,387 synthesized; 54,122 placed at 33); 48,221 in r20's final database | p2 23d5d48, p1 74a6227, r20 |
| Scan chains | 7 on `core_clk` within 10%, 1 on `ring_clk` | 636 to 637 flops, ring chain 276; shift simulation of the final netlist passes | r20, r21, r22 |
| Global route overflow, met1 to met4 | 0 | 0 | r20, r21, r22 |
| DRC, LVS, antennas | clean | 0 violations, LVS clean, 0 antenna nets | r20, r21, r22 |
| Slew, load, fanout | Liberty and SDC limits | all pass | r20, r21, r22 |
| Port-register clock arrival | within 0.5 ns of the mean at every corner | 0.172 ns | r20, r21, r22 |
| Clock-pin slew at tt | at most 150 ps | 112.6 ps | r20, r21, r22 |
| Static IR drop | 3% per rail | 0.227%, fed at the met5 strap ends | r20, r21, r22 |
| Power, workload at tt | reported | 81.5 mW | r20, r21, r22 |
| Idle standard-cell power | at most 15% of full load | 5.87% (1.969 mW against 33.528 mW) | r20, r21, r22 |
| SRAM capture margin | >= 0 | 0.828 ns (estimate: typical-only SRAM model) | r20, r21, r22 |
| Clock skew, project bars | 0.5 ns over registers, 0.3 ns port-register spread | 0.405 ns; port spread 0.267 ns `core_clk`, 0.117 ns `ring_clk` | r20, r21, r22 |
| **Net capacitance, global route against extracted** | **90% of nets over 100 um within 10%** | **51.3%: miss** (signal nets 53.8%, clock nets 44.3%) | r20, r21, r22 |
| Post-CTS slack of the 100 worst endpoints against routed | within 0.4 ns | all within, worst 0.256 ns | r20, r21, r22 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | r20, r21, r22 |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | r20, r21, r22 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written and checked (`runs/r22/handoff_manifest.txt`) | r21 a380ed3, r22 b754bfa |

## Closed and open

RTL freeze is declared at 387d3c8; runs r4 to r22 changed no RTL, and a later
RTL change needs a reason from a report, a review or a failing test.
*Galago-IVTC status* (Closed, Open) gives every item below in full, with its
figures, runs and causes; *Design review* holds the DR and SR rows.

Closed:

- Documents: specification with floorplan and clocking, interface, integration
  notes, microarchitecture, verification, and the design review table.
- Reference model (`model/`, self-test of 68 checks) and the ten bench
  scenarios it generates (`tests/cases/`).
- Constraints for `func` and `shift`, technology set-up, synthesis, floorplan,
  power grid, scan, placement, clock tree, routing, antenna repair, fill, GDS.
- Whole sign-off runs with SIGNOFF PASS: r22, r21, r20, r19 and r18 (`make
  signoff` in clean clones of b754bfa, a380ed3, 834a4d2, 6fd5d9b and
  ac6eab1), and r16, r14, r12, r11, r9, r7 and r6; r18 and r19 rebuilt r16,
  r21 rebuilt r20 and r22 rebuilt r21, byte for byte up to the final netlist
  (in r22 but for the global-route database's bytes).
- Own checks other than the capacitance correlation: four-state simulation,
  scan shift, SRAM capture, idle power, the RC fits, the clock report and the
  post-CTS slack correlation.
- Hand-off views (`make handoff`), the ECO round (`make eco`; the whole
  sign-off run passed on its result on r13, and every group but the figure
  record on r15), and the proof that the one surviving mutant (109) reaches no
  port (`make formal`).

Open:

- **Net capacitance correlation, 51.3% against 90% (r20, r21, r22).** OpenROAD
  estimates global-route parasitics with one C per layer, while coupling,
  40% of a net's extracted C at the median, varies from net to net. The best
  layer model found on r20's nets gives 51.8%, 77.6% even with the routed
  wire's lengths and gcell counts; a spacing rule on the long nets (trial t1)
  gave 64.1% at nine times the router's first-pass time. More than three
  attempts missed, so it stays listed with this figure and cause.
- The proof's cover of a complete field after the mutant's handoff
  (`cover_field`) has no solver result; one simulated field stands in.
- The clock-net step's guard holds no buffer back (SR-9); the ECO round's
  retry after DRT-1231 has not met a case; the tree builder moves inferred
  clock gates away from their enables; `repair_design` at a 50% slew margin
  crashed, so diode loads are handled by sizing drivers.
- Port-register spread 0.267 ns against the project's 0.3 ns bar: a thin
  margin (r15 missed at 0.380 ns).
- Hand-off Liberty views carry no derate, and the abstract LEF obstructs met5
  over the whole block (*Galago-IVTC integration notes*, Hand-off views).
- In r22 the global-route database differs from r21's in 8,667 bytes that
  no dump of its instances, pins, guides and nets shows and that change no
  result read from it; what they hold is not found.
- The search array's soft region guide is not applied: this OpenROAD's
  global placement diverges with a region (SR-12).

## Using the repository

Tools of this machine kind are needed: `signoff` (the project's sign-off
command, required), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and the sky130A PDK with
sky130_sram_macros in `$PDK_ROOT`.

The test command is `bash .ci/run`: the model's self-test, `signoff run
signoff/galago_ivtc.toml --only lock,design,bench,coverage,mutants`, the flow
through placement, `signoff run --early` on the placed database, and the
floorplan and scan check. It passed on fresh clones of a380ed3 in 23 minutes,
332d6e0 in 31, cf7886f in 29, 22652d4 in 32, c976a12 in 35, abf6abf in 34, 11fd74d in 29, 9acee89 in 36, b228906 in 29, f764d7c in 29 and aa96ee4 in 22 (the spread is the machine's
speed, as each step's time shows; *Galago-IVTC
status*, Test command and CI timings). It does not run the clock tree, routing
or the whole sign-off run, which `make signoff` does in 135 to 182 minutes (runs r20
to r22). The Makefile pins the thread counts (`NUM_CORES` 8, `CTS_CORES` 6,
`ROUTE_CORES` 7), since the router's result depends on them.

| Command | What it does |
|---|---|
| `make synth`, `make place` | Technology set-up and synthesis; floorplan, power grid, scan and placement |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make cts route finish` | Clock tree, routing, fill and GDS |
| `make signoff` | Everything, then the whole sign-off run and the own checks |
| `make own-checks` | The own checks on the routed, extracted database (each also as its own target: `fourstate`, `scan-shift`, `cap-correlation`, `rc-fit`, `rc-fit-global`, `cap-ceiling`, `rc-fit-placement`, `slack-correlation`, `clock-report`, `sram-capture`, `idle-power`) |
| `make handoff` | Hand-off views in `build/handoff`, checked and listed in a manifest |
| `make layout-picture` | The picture above, from the final GDS |
| `make eco` | ECO round on the routed database with sign-off's extraction |
| `make formal` | Split proof of mutant 109, about 29 minutes |
| `make spacing-trial`, `make region-trial` | Trials t1 (spacing rule) and the region guide; not among the own checks |
| `python3 model/gen_cases.py` | Regenerates the bench scenarios from the reference model |

Documents are in `doc/` (specification, interface, microarchitecture,
integration notes, verification, design review), run records in `runs/`
(*Runs*, *Galago-IVTC status*).
