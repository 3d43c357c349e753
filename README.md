# Galago-IVTC

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
encoder. It takes fields n, n-1 and n-2 of 10-bit luma on one AXI4-Stream,
scores combing and a motion-compensated field difference in 32 regions, locks
3:2 and 2:2 cadence over ten fields, and sends the weaver a 33-entry weave map
for every field. Configuration and status travel on a daisy-chained register
ring with its own 25 MHz clock. The core runs at 81 MHz on sky130hd, as one
flat block (`galago_ivtc`) with seven SRAM macros.

<img src="runs/img/r26_layout.png" width="640" alt="Final GDS of run r26, met1 to met5">

*Final GDS of run r26 (commit e4e16d9), met1 to met5: the six line-store
macros in the north and south rows, the statistics macro on the east edge, and
the search array's wire between them. Drawn by `make layout-picture`
(`flow/layout_picture.py`).*

## Status

**The design is not signed off.** The whole sign-off run gives SIGNOFF PASS
on run r26 (e4e16d9) against its renewed figure record, 29 groups passed and
five not applicable (`runs/r26/signoff_whole.txt`), but r26 was built stage
by stage on r24's tree database rather than by `make signoff` from a clean
checkout. The flow at e4e16d9 times clock nets in the tree step with a wire
RC fitted to extraction, repairs setup there to 0.4 ns, and repairs antennas
at global route to the rule without margin. Of the project's own checks, two
miss on r26 and stand in `signoff/pending`: the post-CTS slack correlation
(16 of the 100 worst endpoints beyond 0.4 ns, worst 0.789 ns, after three
attempts) and the capacitance correlation (50.7% of nets within 10% against
90%, a point below r23's 51.7%). The port-register spread of `core_clk`
meets the project's 0.3 ns bar again (0.293 ns), and every other own check,
the hold cells, the supply and floorplan check, the status latency and the
hand-off package pass on r26.

## Targets and results

Figures are those of run r26 at e4e16d9 unless the row names another run.
*Galago-IVTC status* (Figures and their runs) says which files each run
used; *Runs* holds the run records.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | WNS >= 0 at 12.35 ns | +0.389 ns routed and extracted, both modes (worst `u_stream_in.pixel_x[0]` into the enable of the clock gate `_72585_`) | r26 e4e16d9 |
| Hold | >= 0 | +0.124 ns, fast corner | r26 |
| Line throughput | at most 1,920 cycles | 1,920 | r26 |
| Map latency | at most 4,000 cycles | 387 | r26 |
| Status registers after a map, abandonment or error | within the interface's 15 `ring_clk` cycles (17 from a ring reset release) | 11.2 cycles at worst (11.5) in `make status-latency`; the `status` bench run reads them 1,000 and 2,000 cycles after | r26 |
| Starting utilization (cells, taps, macros) | 46% | 46.5% | floorplan check on r26's placement, which is r23's byte for byte |
| Placed cells | about 36,000 planned | 44,682 in the placement at `SEARCH_WIDTH` 25, the smallest allowed (41,750 synthesized; 54,122 placed at 33); sign-off counts 40,973 without buffers and ties | r26, p1 74a6227 |
| Scan chains | 7 on `core_clk` within 10%, 1 on `ring_clk` | 638 to 639 flops, ring chain 276; shift simulation of the final netlist passes | r26 |
| Global route overflow, met1 to met4 | 0 | 0 | r26 |
| DRC, LVS, antennas | clean | 0 violations, LVS clean, 0 antenna nets | r26 |
| Slew, load, fanout | Liberty and SDC limits | all pass; worst SRAM pin load 6.144 fF against 27.56 fF | r26 |
| Port-register clock arrival | within 0.5 ns of the mean at every corner | 0.168 ns | r26 |
| Clock-pin slew at tt | at most 150 ps | 113.0 ps | r26 |
| Static IR drop | 3% per rail | 0.228%, fed at the met5 strap ends | r26 |
| Power, workload at tt | reported | 81.95 mW | r26 |
| Idle standard-cell power | at most 15% of full load | 6.95% (2.361 mW against 33.987 mW) | r26 |
| SRAM capture margin | >= 0 | 0.917 ns (estimate: typical-only SRAM model) | r26 |
| Clock skew, project bars | 0.5 ns over registers, 0.3 ns port-register spread | 0.381 ns; port spread 0.293 ns `core_clk`, 0.217 ns `ring_clk` (r23: 0.330 ns, a miss) | r26 |
| **Net capacitance, global route against extracted** | **90% of nets over 100 um within 10%** | **50.7%: miss** (signal nets 52.4%, clock nets 46.7%; r23: 51.7%) | r26 |
| **Post-CTS slack of the 100 worst endpoints against routed** | **within 0.4 ns** | **16 beyond, worst 0.789 ns: miss** (r24: 17, 0.873 ns; r23: 20, 0.928 ns; r20 to r22: all within) | r26 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | r26 |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | r26 |
| Hand-off | GDS, LEF, Liberty, netlist, SPEF, SDC, with the generated technology set-up and its correlation and margin records | GDS, abstract LEF, four Liberty views, two netlists, three SDCs, two SPEFs, the technology set-up (eight files) and nine records, checked and listed (`runs/r26/handoff_manifest.txt`) | r26 |

## Closed and open

RTL freeze is declared at 387d3c8. Runs r4 to r22 changed no RTL. Run r23
changes `rtl/status_sync.sv` and `rtl/stream_in.sv`, each for a bench run
that failed on the RTL before it (SR-18, SR-19). *Galago-IVTC status*
(Closed, Open) gives every item below in full, with its figures, runs and
causes; *Design review* holds the DR and SR rows.

Closed:

- Documents: specification with floorplan and clocking, interface, integration
  notes, microarchitecture, verification, and the design review table.
- Reference model (`model/`, self-test of 68 checks) and the eleven bench
  scenarios it generates (`tests/cases/`).
- Status transfers reach `STATUS`, `CADENCE` and `ERRORS` within a bound
  (`+test=status`, `make status-latency`), and a start beat that ends its
  line counts as a started field for `PARITY` (`+test=errors`).
- Constraints for `func` and `shift`, with the hold cuts between the clocks
  starting at registers, so that hold from the test inputs into `ring_clk`
  is repaired; technology set-up, synthesis, floorplan, power grid, scan,
  placement, clock tree, hold repair with the hold cells alone, routing,
  antenna repair, fill, GDS.
- Whole sign-off runs with SIGNOFF PASS: r26 and r23, each against its
  new record, and r22, r21, r20, r19 and r18 (`make signoff` in clean clones of b754bfa,
  a380ed3, 834a4d2, 6fd5d9b and ac6eab1), and r16, r14, r12, r11, r9, r7 and r6.
- Own checks other than the two below, on r26: four-state simulation, scan
  shift, SRAM capture, idle power, the RC fits, the clock report with the
  port-register spread, and the floorplan
  check with every supply pin judged on its own (`make check-floorplan-bad`
  fails on three bad inputs).
- Hand-off package (`make handoff`) with the set-up, the records and the
  SRAM pin-slew exception stated (*Galago-IVTC integration notes*, Hand-off
  views), and the proof that the one surviving mutant (109) reaches no port
  (`make formal`, passed again on r23's RTL at f0d1664).

Open:

- **Net capacitance correlation, 50.7% against 90% (r26; 51.7% in r23,
  51.3% in r20 to r22).** OpenROAD estimates global-route parasitics with
  one C per layer, while coupling, 40% of a net's extracted C at the median,
  varies from net to net. On r26's nets one C per layer reaches at best
  51.7% and even the routed wire's lengths and gcell counts 77.9%
  (`make cap-ceiling`); a spacing rule on the long nets (trial t1) gave
  64.1% at nine times the router's first-pass time. More than three
  attempts missed, so it stays listed with this figure and cause; r26 is a
  point below the figure listed before it, with the same layer table.
- **Post-CTS slack correlation (r26): 16 of the 100 worst endpoints beyond
  0.4 ns, worst 0.789 ns.** All are comb-unit registers on long nets from
  `u_stream_in.pixel_x`, to which extraction gives 0.59 to 0.92 of the
  placement estimate's C. Three attempts missed: the tree step's setup
  repair to 0.4 ns (mean offset +0.256 to +0.095 ns), the fitted clock wire
  RC, and global-route parasitics after the tree (worse). It stays listed
  with this figure and cause (`signoff/pending`, *Runs*, r24).
- The proof's cover of a complete field after the mutant's handoff
  (`cover_field`) has no solver result; one simulated field stands in.
- The clock-net step's guard holds no buffer back (SR-9); the ECO round's
  retry after DRT-1231 has not met a case; the tree builder moves inferred
  clock gates away from their enables, whose paths now set the worst setup
  slack; `repair_design` at a 50% slew margin crashed, so diode loads are
  handled by sizing drivers.
- The ECO round (`make eco`, `flow/eco.tcl`) is outside the build and CI. It
  last ran at c748172 on r15's database, and its hold repair through
  `flow/hold_repair.tcl` has not run on a routed database.
- Hand-off Liberty views carry no derate, and the abstract LEF obstructs met5
  over the whole block (*Galago-IVTC integration notes*, Hand-off views).
- In r22 the global-route database differed from r21's in bytes that no dump
  shows (SR-17), and the search array's soft region guide is not applied
  (SR-12).

## Using the repository

Tools of this machine kind are needed: `signoff` (the project's sign-off
command, required), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and the sky130A PDK with
sky130_sram_macros in `$PDK_ROOT`.

The test command is `bash .ci/run`: the model's self-test, the status
transfer latency bench, `signoff run signoff/galago_ivtc.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, `signoff run
--early` on the placed database, and the floorplan and scan check. It passed
on fresh clones of a380ed3 in 23 minutes, 332d6e0 in 31, cf7886f in 29,
22652d4 in 32, c976a12 in 35, abf6abf in 34, 11fd74d in 29, 9acee89 in 36,
b228906 in 29, f764d7c in 29, aa96ee4 in 22 and 283849e in 17, and on
f0d1664, with the status bench and the new supply checks, in 23 minutes at 4
and 3 threads beside a layout run, on a38b166, which adds only run r23's
records, in 27, and on 8a38eff, with the tree-step and antenna changes of
runs r24 and r26, in 22 beside run r26's routing, and on 4e7e450, which
adds run r26's sign-off records, in 23, and on f319bdc, which changes
the README and the interface text only, in 26 (the spread is the
machine's speed, as each step's time shows; *Galago-IVTC status*, Test
command and CI timings). It does not run the clock tree, routing
or the whole sign-off run, which `make signoff` does in 135 to 182 minutes (runs r20
to r22; 158 minutes in r23, with other runs beside it). The Makefile pins the thread counts (`NUM_CORES` 8, `CTS_CORES` 6,
`ROUTE_CORES` 7), since the router's result depends on them.

| Command | What it does |
|---|---|
| `make synth`, `make place` | Technology set-up and synthesis; floorplan, power grid, scan and placement |
| `make check-floorplan` | Floorplan, supply and scan targets on the placed database; `make check-floorplan-bad` must fail on three bad inputs |
| `make status-latency` | Status transfer latency bench (`tests/status_sync_tb.sv`); `make status-latency-bad` must fail on a crossing that drops a status |
| `make cts route finish` | Clock tree, routing, fill and GDS |
| `make signoff` | Everything, then the whole sign-off run and the own checks |
| `make own-checks` | The own checks on the routed, extracted database (each also as its own target: `fourstate`, `scan-shift`, `cap-correlation`, `rc-fit`, `rc-fit-global`, `cap-ceiling`, `rc-fit-placement`, `slack-correlation`, `clock-report`, `sram-capture`, `idle-power`) |
| `make handoff` | Hand-off package in `build/handoff`: views, technology set-up, the own checks' records and margins, checked and listed in a manifest (run `make own-checks` first) |
| `make layout-picture` | The picture above, from the final GDS |
| `make eco` | ECO round on the routed database with sign-off's extraction; outside the build and CI, last run at c748172 on r15's database; `ECO_PORT_STAGES=1` adds the port-register stages of `flow/port_stages.tcl`, tried in an earlier form on a copy of r23's databases (476 routing violations left) |
| `make formal` | Split proof of mutant 109, about 29 minutes |
| `make spacing-trial`, `make region-trial` | Trials t1 (spacing rule) and the region guide; not among the own checks |
| `python3 model/gen_cases.py` | Regenerates the bench scenarios from the reference model |

Documents are in `doc/` (specification, interface, microarchitecture,
integration notes, verification, design review), run records in `runs/`
(*Runs*, *Galago-IVTC status*).
