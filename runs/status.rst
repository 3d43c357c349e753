Galago-IVTC status
==================

This record holds the long form of the status that the README gives in
short: where each figure of its targets table comes from, what is closed and
what is open with the causes and attempts, and the timings of the test
command. Every figure names its run and commit; the runs themselves are
recorded in *Runs*.

Figures and their runs
----------------------

Figures come from the runs named, on the files of the commit named (runs are
recorded in *Runs*). The README's figures are those of run r26 at e4e16d9
(*Runs*, r24 to r26): r24's databases through the tree step, whose inputs
no later commit changes (a rebuild at e4e16d9 wrote the tree database again
byte for byte), with global routing, detailed routing and finishing at
e4e16d9. Its placed database is r23's byte for byte. ``signoff run
--record`` with the groups that write figures, the whole sign-off run,
``make own-checks``, ``make status-latency``, ``make check-floorplan`` and
``make handoff-views`` ran in the checkout of e4e16d9 that built r26
(``runs/r26/``). The commits after e4e16d9 change documents and run records
only. Run r23 is ``make
signoff`` in a clean clone of fb208ce into which 18a5478 was pulled during
placement. That commit changes only ``flow/hold_repair.tcl``, which the tree
stage reads first, so the run is that of a clean clone of 18a5478. Against
r22 (b754bfa) it changes ``rtl/status_sync.sv`` and ``rtl/stream_in.sv``
(SR-18, SR-19), the hold cuts of ``constraints/func.sdc`` and their renewal
around the scan swap (SR-22), and the hold repair (SR-21). The rest of this section describes the runs before
it.

Run r20 is ``make signoff`` in a clean clone of
834a4d2, from the technology set-up to the whole sign-off run and the own
checks, in 135 minutes. Of the files in the sign-off chain, only the layer
C of the technology set-up (``flow/platform.py``) differs from r19's
(6fd5d9b); global routing's estimate and everything after it use it, and
r20's placement and tree are r19's cell for cell. The commits between also
add the spacing trial (with its Makefile targets), the coupling report and
the proof scripts' observable-mutant mode (``formal/``), which are not in the
chain, and change the report of ``make cap-ceiling``, which judges nothing.
Runs r18 and r19 rebuilt run r16 (r15's placement taken from the tree to
the GDS at 4821480) byte for byte up to the routed database
and final netlist, with the same figures; r19's are given beside r20's
where they differ. Commits after 834a4d2 add the capacitance correlation's
breakdown by class of net (``scripts/cap_correlation.tcl``, reporting only;
its count and verdict are unchanged, run again on r20's databases at
50747ab), the CI script's steps side by side (a380ed3, outside the chain),
documents and run records. ``make handoff-views`` ran on r20's
database at 50747ab, whose hand-off scripts are those of 834a4d2.
Run r21, ``make signoff`` in a clean clone of a380ed3 (162 minutes, then ``make
handoff-views``), rebuilt every database of r20 from synthesis to the final
one, and the final netlist, byte for byte, with the SPEF and GDS equal but
for their dates (``runs/r21/rebuild_compare.txt``), and gave every figure of
the README's targets table again; the class breakdown in the capacitance row is also the
flow's own in r21 (``runs/r21/cap_correlation.txt``). Of the chain's files,
only that report's script differs from 834a4d2.

Run r22, ``make signoff`` in a clean clone of b754bfa (182 minutes, then
``make handoff-views`` and ``make layout-picture``), ran the same sign-off
chain as r21, since no file that the build reads changed between a380ed3 and
b754bfa but the Makefile's new picture target. It wrote r21's databases,
final netlist, SPEF and GDS (the last two but for their dates), except the
global-route database, whose bytes differ while ``scripts/odb_dump.py``
writes the same text from both and the capacitance correlation and
detailed routing read the same from it, and gave every figure of the
README's targets table again (*Runs*, r22).

Closed
------

RTL freeze is declared at 387d3c8. The last RTL changes were made there, each
for a finding: the statistics capture register loads in every cycle, so that
synthesis gives it no clock gate (SR-1), and the root gates' enable registers
are kept apart, since synthesis had merged the field and search enables into
one flop (DR-2). Later RTL changes need a reason from a report, a review or a
failing test. Runs r4 to r22 changed no RTL. Run r23 changes two RTL files,
each for a bench run that failed on the RTL before it: the status crossing
sends a status that met a transfer in flight once the transfer is free
(SR-18), and a start beat that ends its line counts as a started field for
``PARITY`` (SR-19) (``runs/r23/bench_before_after.txt``).

- The interface, plan, microarchitecture, integration and verification
  documents in ``doc/``, the design review table with every DR and SR row, and
  the stage setup margins, derived in the specification.
- The reference model (``model/``), which generates the eleven bench scenarios in
  ``tests/cases/``, and its self-test (68 checks). The ``status`` run reads
  ``STATUS``, ``CADENCE`` and ``ERRORS`` 1,000 and 2,000 ring cycles after an
  abandonment right after a map, after beats without a start of field, and
  after five maps under a held ring reset; ``make status-latency`` (in CI)
  holds every status transfer to the interface's 15 ``ring_clk`` cycles, 17
  from a ring reset release (worst 11.2 and 11.5 at b4e74d6), and fails on a
  crossing that drops a status (``runs/r23/status_latency.txt``).
- Constraints for both modes, the generated technology set-up, synthesis,
  floorplan, power grid, scan flops, placement and scan stitching. The
  set-up's RC before routing is fitted to OpenRCX extraction on this block:
  the per-layer table, which global routing uses, has R fitted over routed
  lengths (``make rc-fit``, r2) and C fitted over global-route lengths of the
  nets over 100 um, since the global route runs 8% longer than its routed
  wire at the median and carries the pin access on met1: from r13 to r19 a
  least-squares fit (``make rc-fit-global``, on r12), and since r20 the best
  count within 10% that ``make cap-ceiling`` found on r19's nets, which the
  check counts. The placement estimate's signal C is
  fitted over Steiner lengths (``make rc-fit-placement``), since r15 apart
  for horizontal and vertical wire (0.189 and 0.130 fF per um, a
  least-squares fit on r14; the refit on r16 gives 0.190 and 0.132). The
  clock wire RC keeps met3's routed-length values.
- The clock tree with the root gates and their enable flops at the core
  centre, the clock-net repair after it (``flow/clock_nets.tcl``, since r16
  with at most one clone a pass into a clock gate's net), the
  port-register and register-spread step (``flow/port_skew.tcl``), a repair
  of slew and load after that step at a 35% slew margin, run again after
  hold repair, SRAM input and output buffers, port buffers beside their
  ports, global and detailed routing, antenna repair with the drivers of
  diode-laden nets sized up, fill and GDS (run r16).
- Run r23: the whole sign-off run of ``make signoff`` passed 28 groups and
  failed the figure record on five figures that the changes moved
  (``runs/r23/signoff_whole.txt``); ``signoff run --record`` on r23's
  databases passed 28 and wrote ``runs/signoff.csv``
  (``runs/r23/signoff_record.txt``), and a second whole run against the new
  record passed all 29 (``runs/r23/signoff_recheck.txt``).
- Hold repair gives the tree, global-route and ECO stages the four hold
  cells and no other buffer (``flow/hold_repair.tcl``, SR-21): r23's
  databases hold 1,006 ``dlygate4sd3_1`` hold buffers and one that a slew
  repair sized to ``clkbuf_2``, and no other delay cell
  (``runs/r23/hold_cells.txt``). The hold cuts between the clocks start at
  registers, so that 291 hold endpoints from ``scan_en`` and 168 from
  ``scan_mode`` into ``ring_clk`` are timed in the flow's mode
  (``runs/r23/hold_cut.txt``, SR-22).
- The floorplan check judges each SRAM supply pin on its own and every
  instance's supply pins (SR-23): all 97 items pass on r23's placement, and
  ``make check-floorplan-bad`` fails on its three bad inputs, the new one on
  exactly the two supply items, which the previous script passed
  (``runs/r23/floorplan_check.txt``).
- The whole sign-off runs of r22, r21, r20, r19 and r18, ``make signoff`` in clean
  clones of b754bfa, a380ed3, 834a4d2, 6fd5d9b and ac6eab1: ``SIGNOFF PASS``, all 29 groups,
  with r16's figure record (``runs/r21/signoff_whole.txt``, ``runs/r20/signoff_whole.txt``,
  ``runs/r19/signoff_whole.txt``, ``runs/r18/signoff_whole.txt``).
- The whole sign-off run of r16: ``SIGNOFF PASS``, 28 groups passed, none
  pending, the figures recorded in ``runs/signoff.csv`` by ``--record``
  (``runs/r16/signoff_whole.txt``), and a second whole run that compared the
  record passed all 29 (``runs/r16/signoff_recheck.txt``); runs r6, r7, r9, r11, r12 and r14 passed
  the same way. Run r15 failed slew on one clock-gate net and the figure
  record (r12's figures), which led to r16.
- Own checks on r23 but the three under Open: four-state simulation, scan
  shift through all eight chains (638 to 639 flops, ring chain 276), SRAM
  capture (0.686 ns at worst), idle power (7.32%), the three RC fits and the
  register skew (0.408 ns) (``runs/r23/``).
- Own checks on r16, r18, r19, r20, r21 and r22 (r20's figures, which r21 and r22 repeat, in the README's targets table,
  the others the same as r16's): four-state simulation, scan shift through all eight
  chains, SRAM capture skew (SR-1), idle power, the three RC fits, the
  clock report (register skew and port spreads at both corners) and the
  post-CTS slack correlation pass.
- Hand-off views (``make handoff``): GDS, abstract LEF, netlists with and
  without supply pins, the mode SDCs, and per corner a SPEF and a Liberty
  view of each mode (``func`` and ``shift``), each Liberty view written in an
  OpenROAD session with only its own corner loaded, checked and listed with
  their hashes in a manifest (``runs/r16/handoff_manifest.txt``,
  ``runs/r16/handoff_check.txt``). On the r18 and r19 databases the Liberty
  views, LEF and netlists came out with r16's hashes, and r19's SPEF files
  differ from r16's only in their date lines (``runs/r18/``, ``runs/r19/``).
- The ECO round (``make eco``) on the r13 database, whose one slew miss it
  found with sign-off's extraction: eight cells resized, 36 nets routed
  again with no router violation after five passes, GDS made, and the
  whole sign-off run on the result passed (``runs/r13/eco_signoff_whole.txt``).
  The round's earlier non-convergence came from an antenna repair before
  the detailed route, which wrote global routes into the database as wires
  (SR-10).
- The ECO round through ``make eco`` itself, on the r15 database with its
  clock-gate slew miss. The first attempt reported the miss and ended with
  nothing to repair, since ``repair_design`` leaves clock nets alone (SR-11).
  The round now sizes up or splits clock nets over the limit and stops on
  any listed net that no repair changed, which it did with the clock step
  switched off. With it on, the net was split with a clone of its gate, 25
  hold buffers were added, the route and two antenna rounds ended clean,
  and the whole sign-off run on the result passed every group but the
  figure record, which holds r16's figures (1,294 excepted endpoints against
  1,298); setup +0.646 ns, hold +0.046 ns (``runs/r15/eco_round.txt``,
  ``runs/r15/eco_signoff_whole.txt``).
- Mutant 109 (``!line_zero`` stuck at 1 in ``u_mcd.segment_done``), the one
  survivor of the draw, is proved to reach no port. The split proof (``make
  formal``, ``formal/run.sh``) proves the search side and the fourteen event
  rules that the statistics side rests on, and the statistics side by
  k-induction over 40 steps with a relation between the two statistics
  copies. Cover tasks under the same assumptions, with their assertions
  checked along the trace since 910018c (SR-13, since SBY had left them
  out), reach the mutant's own line 0 handoff in the search miter and, in
  the statistics miter, read-outs
  of the tracked word after the mutant's own segments. A simulated field,
  replayed on the search miter's field cover model with every assumption
  and assertion checked at each step, reaches the end of the field's front
  end after that handoff (``formal/field_witness.py``, step 2300 of 2501; it
  fails on a witness without the reset and on a cut one). With
  ``PROVE_MUTANT=observable`` the proof fails on a mutant that drops line 1's
  segments, as it should, and the top-level bench, run on the RTL and on
  that mutant (``formal/observable_bench.py``, the ``bench`` step of
  ``PROVE_MUTANT=observable``), passes all ten runs on the RTL and fails all
  ten on the mutant at the first weave map's region 0 entry, so the mutant
  that the proof sees reaches a port (clean clone of b536db0,
  ``runs/formal/observable_b536db0.txt``; SR-14). ``make formal`` passed all 25 tasks and the witness
  in clean clones of 910018c, add9c91 and ba0f16a in 29, 24 and 24
  minutes, and again in a clean clone of f0d1664, with the RTL of run r23,
  in 44 minutes beside other runs (``runs/formal/make_formal_f0d1664.txt``), and the observable mutant failed the ``clean`` task in 36 s, 26 s
  and (at b536db0) 24 s
  (``runs/formal/make_formal_910018c.txt``,
  ``runs/formal/make_formal_add9c91.txt``,
  ``runs/formal/make_formal_ba0f16a.txt``; *Verification*, Proof of mutant
  109).
- Mutants: the bench times ``s_axis_tready`` from every core reset release
  against the latency that *Galago-IVTC interface* (Resets) states, and
  catches mutants 17 and 91, which had survived (30 of 30 and 19 of 20 in
  the r11 to r16 and r18 to r20 sign-off runs).
- Rebuilds from a clean clone: the databases of r12, r14 and r15 were
  built by ``make finish`` in clean clones of their commits, from the
  technology set-up (83, 75 and 79 minutes), r11 in a clone of 7535e92
  that moved to 802f0d2 before its tree stage (88 minutes), and r16 from
  r15's placement in the same clone at 4821480 (52 minutes from the tree).
  ``make signoff`` from a clean clone of 834a4d2 built run r20 in 135
  minutes, with r19's placement and tree cell for cell, and from a clean
  clone of a380ed3 rebuilt it as run r21 in 162 minutes, equal byte for
  byte up to the final database and netlist; from a clean clone of b754bfa,
  run r22 rebuilt r21 in 182 minutes, equal byte for byte but the
  global-route database's bytes (its contents read the same).
  ``make signoff`` from clean clones of 6fd5d9b and ac6eab1 rebuilt r16 as
  runs r19 and r18 in 123 and 110 minutes, equal byte for byte up to the
  routed database and the final netlist, and from a
  clean clone of 4f998a2 rebuilt run r6 in 136 minutes, to the same
  figures.

Open
----

- Post-CTS slack correlation on r26 (``runs/r26/slack_correlation.txt``,
  row in ``signoff/pending``): 16 of the 100 worst endpoints differ from
  their routed, extracted slack by more than 0.4 ns, at worst 0.789 ns,
  mean offset +0.095 ns (r24: 17, 0.873 ns; r23: 20, 0.928 ns, +0.256 ns).
  All are comb-unit registers on long nets from ``u_stream_in.pixel_x``, to
  which extraction gives 0.59 to 0.92 of the placement estimate's C. The
  three attempts (the tree step's 0.4 ns setup repair, the fitted clock
  wire RC, global-route parasitics after the tree) and their figures are in
  *Runs*, r24, and ``runs/r24/slack_attempts.txt``. It stays listed with
  this figure and cause.
- The port-register spread of ``core_clk`` meets the 0.3 ns bar again on r24
  and r26 (0.281 and 0.293 ns at the slow corner,
  ``runs/r26/clock_report.txt``), with 7 ps to spare on r26.
- The worst setup path of r26 (+0.389 ns) ends at the enable of an inferred
  clock gate (``_72585_``), as r23's did (+0.288 ns at ``_72586_``), one of
  those that the tree builder moves away from their enable logic (below).
- The own check that has had more than three attempts (excerpts in
  ``runs/r23/``, ``runs/r20/``, ``runs/r19/`` and ``runs/spacing/``, row in
  ``signoff/pending``). It stays listed with its best figure and cause:

  Net capacitance, global route against OpenRCX: 90% of nets over 100 um
  within 10% required; r26 gives 50.7% of 4,013 nets within, median error
  9.8%, a FAIL, a point below r23's 51.7% of 4,080 (median 9.6%) with the
  same layer table, and one C per layer reaches at best 51.7% on r26's nets
  (``runs/r26/cap_correlation.txt``; r20 to r22: 51.3%; r19: 43.7%). The best layer model found
  on r23's nets gives 52.4%, 66.8% with each gcell's route count and 78.4%
  with the routed wire's lengths and counts.

  The attempts were the layer table over routed lengths (r2 to r12, 39.5%
  in r12), the layer C over global-route lengths (r13 to r19, 46.4% at
  best, in r13), the layer models of ``make cap-ceiling``, a spacing rule on
  the long nets (trial t1), and the layer C of the best count found on
  r19's nets (r20, 51.3%; the best layer model found on r20's own nets
  gives 51.8%). Coupling to other nets is 40% of a correlated net's
  extracted capacitance at the median in r19, and coupling to neighbours
  that each add over 0.5 fF spreads from 8% to 56% of it between the 10th
  and 90th percentiles (``scripts/coupling_share.py``), so the same length on
  the same layers gives different capacitance net by net. By class of net
  in r20, the signal nets are centred (median +0.1%, 53.8% within), the
  clock nets are estimated 10.4% high at the median (44.3% within) and the
  54 under the tree's non-default rule 30.7% high (1 within), and the
  estimate gives every net of a layer one C (SR-16). Setting a capacitance
  on the cuts left the estimate unchanged, so the model with cuts (56.0% on
  r20) is not open to the flow; with each gcell's route count the best
  found is 66.1%, and 77.6% even with the routed wire's lengths and counts
  (``runs/r20/cap_ceiling.txt``; a search, not a proven maximum). In trial
  t1 (``make spacing-trial``, on r19's tree database), a rule that keeps the
  adjacent track empty beside 4,333 long nets cut the coupling share to 24%
  at the median and raised the flow's figure from 42.6% to 54.1% and the
  best count found to 64.1% (81.0% with gcell counts), after the router's
  first pass only: that pass took 62 minutes against under 7 without the
  rule and left 117,486 violations against 20,091, so the full route was
  not run and the flow keeps no rule. No model found reaches the bar from
  global routing, and the flow's estimate stays the layer one, since
  OpenROAD estimates parasitics only by layer.
- The solver has not reached the search miter's cover of a complete field
  after the mutant's own handoff (``cover_field``): the shortest field's
  front end lasts over 2,266 solver steps, and it had no result for the
  first step checked after 30 minutes. The cover is shown reachable by one
  simulated field of one geometry, replayed on the task's model, which
  shows the assumptions consistent with a complete field, not every field.
- The clock-net step's guard against splitting below a slow net reads only
  pins that Liberty marks as clock pins, which no buffer input is, so it
  holds no buffer back. Since r16 a clock gate's net takes one clone a
  pass, and ``_35044_`` ended at 0.448 ns by the step's estimate (0.495 ns
  in the flow's extraction at the slow corner, under the 0.75 ns limit).
  Holding every buffer fed by a slow gate moved the load one level down in
  a trial (SR-9).
- The ECO round (``make eco``) is outside the build and CI. It last ran at
  c748172 on r15's database, and its hold repair, now through
  ``flow/hold_repair.tcl``, has not run on a routed database.
- The ECO round's retry after DRT-1231 has not met a case. Its clock-net
  split places the clone by estimate and adds hold buffers on an estimate
  without wire for the nets that it changed, so its result rests on the
  sign-off run after it (on r15, hold fell from +0.106 to +0.046 ns). The
  round on r15 ran in a copy of r16's build folder with r15's databases
  put back and the route stamp written again, since no clone held r15's
  build at its own commit.
- The tree builder of this OpenROAD moves clock gates that synthesis
  inferred to the middle of the nets that they drive (``_71433_`` by about
  440 um in r14), away from their enable logic. The repair after the tree
  step buffers those enables; no option of ``clock_tree_synthesis`` turns
  the move off.
- The tree step adds stages of one ``clkbuf_16``, about 0.22 ns at the slow
  corner, so an early port register less than a stage short of its group
  stays where it is. The port spread is also widened by the clock
  estimate's per-pin error after routing (0.044 ns standard deviation at
  the port registers in r15), and repairs later in the stage moved it from
  0.212 to 0.290 ns by estimate in r15 (routed 0.380, a miss of the 0.3 ns
  project bar); in r16 to r19 it routed at 0.249 ns, and in r20, with the
  same tree and a new route, at 0.267 ns.
- A repair of slew and load after antenna repair in global routing stops with
  EST-0104 in this OpenROAD, and ``repair_design`` at a 50% slew margin
  crashed (a stack overflow in the timer's levelization) or stalled, so the
  diode load is handled by sizing up drivers directly. At 20% it runs
  before the tree, and at 35% after it.
- The hand-off Liberty views carry no derate, since ``write_timing_model``
  sets the SDC's derates aside (rechecked on r14: a view without derates
  equals the derated one), and the abstract LEF obstructs met5 over the
  whole block; both are stated in *Galago-IVTC integration notes*
  (Hand-off views).
- In r22 the global-route database differs from r21's in 8,667 bytes,
  between byte 22,176,218 and byte 38,394,592, while its log, the text that
  ``scripts/odb_dump.py`` writes from it, the capacitance correlation's
  lines and the detailed route that starts from it are r21's. The dump does
  not reach the master pins' access tables, which this OpenROAD's Python
  binding does not open, so what the bytes hold is not found.
- The soft region guide for the search array is not applied. With the
  search array's registers in a region of any type, this OpenROAD's global
  placement counts 2,065,368 um2 of fixed cells against the 1,380,368 um2
  region, which holds 22,976 um2 of taps, sets the region's density to
  -0.1 and diverges (GPL-0302, GPL-0307; ``make region-trial``, run on the
  r18 database, ``runs/region/region_trial.txt``).

Test command and CI timings
---------------------------

The test command is ``bash .ci/run``. It runs the reference model's
self-test, the status transfer latency bench (since f0d1664), ``signoff run signoff/galago_ivtc.toml --only
lock,design,bench,coverage,mutants``, the flow through placement,
``signoff run --early`` on the placed database, and the floorplan and scan check.
The function checks run on 6 jobs (``CI_SIDE_THREADS``) beside the
placement, and the early check beside the floorplan check. It passed in 23
minutes with ``CI_THREADS=8`` on a fresh clone of a380ed3, with the same placed
database as r20's, and the placement took 1,245 s. On a fresh clone of
332d6e0, which adds only records and README text to a380ed3, it passed in 31 minutes
with the same placed database, and every step ran slower (placement 1,697
s, its global placement 1,238 s of CPU time against 950 s on a380ed3), so
the machine's speed, not the flow, sets the spread. On a fresh clone of
cf7886f, which adds only README text to 332d6e0, it passed in 1,735 s (29
minutes). On a fresh clone of 22652d4, which shortens the README and adds the
layout picture's target outside the chain, it passed in 32 minutes with the
same placed database (its detailed placement's sha1 b94543fa, as in r20),
the placement taking 1,762 s, of which global placement 945 s at 146% CPU
(481 iterations and two timing-driven repairs) and the run without the
ports 226 s. On a fresh clone of c976a12, which adds run r22's record,
the database dump script and README text, it passed in 35 minutes (10:41
to 11:16 UTC), again with r20's placed database, the placement taking
1,906 s. The landing check of abf6abf, which adds only README and status
text to c976a12, passed in 2,045 s (34 minutes), and the landing check of
11fd74d, which changes only document text, in 1,753 s (29 minutes), and the landing
check of 9acee89, which also changes only document text, in 2,144 s (36
minutes), the landing check of b228906, again document text only, in
1,728 s (29 minutes), the landing check of f764d7c, also document text
only, in 1,716 s (29 minutes), and the landing check of aa96ee4, document
text only as well, in 1,315 s (22 minutes), and the landing check of
283849e, also document text only, in 1,022 s (17 minutes). On a fresh clone
of f0d1664, which adds the status bench and the new bench runs and judges
every supply pin in the floorplan check, it passed in 1,380 s (23 minutes)
at ``CI_THREADS=4`` and ``CI_SIDE_THREADS=3``, beside run r23's placement
and tree on the same machine (status bench 7 s, function checks 376 s,
early check 161 s). On a fresh clone of a38b166, which adds only run r23's
records and documents, with nothing else running, it passed in 1,626 s (27
minutes; placement 1,474 s, function checks 236 s). On a fresh clone of
8a38eff, which changes the tree step, the technology set-up's clock wire RC
and the antenna repair (runs r24 and r26), it passed in 1,338 s (22
minutes) beside run r26's routing (placement 1,150 s, function checks
227 s, early check 182 s). On a fresh clone of f319bdc, which changes the
README and the interface text only, with nothing else running, it passed in
1,550 s (26 minutes; placement 1,332 s, function checks 234 s, early check
211 s). Before a380ed3 the steps
ran one after another, and CI passed in 18 to 31 minutes from 7a67e06 to
72190df. The 31 minutes on 72190df came from a slow machine rather than from
the flow, since every step took 29% to 52% longer than on 8746d65
(placement 1,471 s against 967 s), the function checks too, whose inputs are
the same in both commits. Every CI run had an
empty ``HOME`` and no other environment than ``PATH``, ``PDK_ROOT`` and
``FLOW_HOME`` (``CI_THREADS`` sets the placement's thread count, 8 by default).
It does not run the clock tree, routing or
the whole sign-off run, which ``make signoff`` does. In runs r15 and r16 the
stages took: synthesis and floorplan 2 minutes, placement 13 minutes on 8
threads, the tree 5 to 6 minutes on 6 threads, global routing 8 and detailed
routing 36 to 48 on 7 threads, finishing 4, and the whole sign-off run 29
on 8 jobs, with the own checks and the hand-off views beside it (about 25
minutes). The Makefile pins the thread counts of r6 to r16 (``NUM_CORES`` 8,
``CTS_CORES`` 6, ``ROUTE_CORES`` 7), since the router's result depends on them.

