Runs
====

Each row is one run of the flow on the full design. Timing is at ss, 1.60 V,
100 C with 5% OCV and 0.37 ns setup uncertainty, from the flow's own report
(ideal clocks before the tree, propagated after it). Area is the standard-cell
area without taps. A record of each run that decided something follows the
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - p1
     - 74a6227
     - detailed placement
     - +2.02
     - 0
     - +0.135 (ff)
     - not run
     - not run
     - 379,209
   * - r1
     - 74a6227
     - detailed routing, antenna rounds
     - not measured
     - not measured
     - not measured
     - 0 at global route
     - 0 before antenna repair
     - not measured
   * - p2
     - 23d5d48
     - detailed placement, scan chains stitched
     - +1.84
     - 0
     - not repaired before the tree
     - not run
     - not run
     - 311,411
   * - r2
     - 11bc830
     - detailed route, fill, final database and SPEF
     - -0.276 at global route (flow-only scan_en path, see record)
     - -0.3 at global route (endpoints)
     - +0.150 at global route (repair margin)
     - 0
     - 0 router violations, 3 antenna nets
     - 356,100 (sign-off)
   * - r3
     - af6b851
     - GDS and the whole sign-off run
     - +0.788 (sign-off, extracted)
     - 0
     - +0.055 (sign-off, shift, ff)
     - 0
     - 0 router violations, 0 antenna nets, DRC clean
     - 348,690 (sign-off)
   * - r4
     - 49804bf
     - GDS and the whole sign-off run
     - +0.725 (sign-off, extracted)
     - 0
     - +0.075 (sign-off, ff, s_axis_tdata[5] into the slots)
     - 0
     - 0 router violations, 0 antenna nets, DRC clean
     - 357,194 (sign-off)
   * - r5
     - 93ec715
     - detailed routing, stopped for r6
     - not measured
     - not measured
     - not measured
     - 0
     - not reached
     - not measured
   * - r6
     - 4f998a2
     - GDS and the whole sign-off run, ``SIGNOFF PASS``
     - +0.686 (sign-off, extracted)
     - 0
     - +0.088 (sign-off, ff, ``old_b_hold[8]`` into ``tap_row[0][192]``)
     - 0
     - 0 router violations, 0 antenna nets, DRC clean
     - 355,804 (sign-off)

p1: trial netlist through placement
-----------------------------------

The full RTL at ``SEARCH_WIDTH`` = 33 was synthesized flat with clock gates
on ``sky130_fd_sc_hd__sdlclkp``, ABC's delay script and Kogge-Stone adders,
then floorplanned on the 3:2 outline, given scan flops at the floorplan stage
and placed. Synthesis gave 51,504 cells, of which 5,641 are flops and 64 are
clock gates. Placement holds 54,122 standard cells and 40,986 taps.

The floorplan and scan check passed every item::

   PASS  core aspect                  2744.36 x 1852.32 um, 1.482 (target 1.50 +- 0.03)
   PASS  utilization                  45.8% (target 46.0 +- 2.0): 54122 cells 379209 um2, 40986 taps 51282 um2, macros 1897943 um2
   PASS  u_line_store/u_mid_a top edge 1871.360 um, 1.460 above a multiple of 6.9 (window 0.8-1.5)
   PASS  test enables                 0 scan flops or clock gates with SCE off scan_en
   NOTE  scan chains                  not stitched yet, so chain order, length and ends are not judged

Placed timing met the period with margin (``core_clk period_min = 10.29``).
The worst paths start at the stream inputs and end in ``u_stream_in``, then
run from ``u_stream_in`` into the comb units::

   u_stream_in.s_axis_tready$_DFF_PN0_/D    required 11.28  arrival 9.26  slack 2.02
   u_stream_in.line_closed$_DFF_PN0_/D      required 11.29  arrival 8.74  slack 2.55
   u_comb_next.step_above[0][7]$_DFF_P_/D   required 11.48  arrival 8.93  slack 2.56

``signoff run --early`` on the placed database passed lock, constrained, sdc,
exceptions and the tap rule in both modes (24,296 timed endpoints, 16
exceptions).

The placed cell count, 54,122, is well above the specification's estimate of
36,000. The synthesis script maps adders and logic for delay, which the
sky130hd notes measure at about 1.8 times the cells of an area mapping for 9%
more area. ``SEARCH_WIDTH`` stays at 33 for now: see the open items in the
README.

.. image:: img/p1_placed.png
   :width: 600

r1: first clock tree and route trial
------------------------------------

The placed database of p1 was taken through the clock tree, post-CTS repair
with the constraints read again (``flow/cts.tcl``), global route with layer
adjustments and antenna repair, and detailed routing, without scan chains.

The first attempt repaired spurious setup paths for 20 minutes:
``scan_en`` and ``scan_mode`` are left free in the flow's combined SDC and
referenced to ``core_clk``, so their paths into ``ring_clk`` registers were
timed at the 2.95 ns alignment of the two clocks (``WNS -3.99`` at
``u_ring_node.regfile[26]/SCE``). The flow-only branch of the functional SDC
now cuts the setup check of those two ports into ``ring_clk``. The shift mode
times them at 40 ns, and sign-off's functional mode holds them by case
analysis. The run was restarted from the tree.

Global route finished with no overflow on met1 to met4 (usage 18%, 14%, 9%
and 4%) and 2,387,682 um of wire. Antenna repair after global route found
361 violations and inserted 99 jumpers.

Detailed routing took 40 minutes on 6 threads and converged to no violations
(1,698,841 um of wire, 355,142 vias, met1 713,690 um, met2 547,915 um, met3
351,797 um, met4 85,437 um). The antenna check after it found 42 violations,
the flow inserted 253 diodes and routed again incrementally, and 9 net
violations remained for the next round. The run was still in its antenna
rounds when this record was written, so no fill, GDS, extraction or sign-off
timing exists for r1. Note that its floorplan stage files were later
overwritten by an accidental restart of the finishing stage, so r1 cannot be
resumed from its own folder: the next route runs through `make cts route
finish` from a placement with stitched scan chains.

p2: search width 25 and stitched scan chains
--------------------------------------------

``SEARCH_WIDTH`` was set to 25, the smallest value allowed, because the
placed count at 33 (54,122) was far above the planned 36,000. Synthesis now
gives 41,387 cells (4,729 flops, 64 clock gates) and placement holds 43,390
cells, still the nearest to 36,000 that the range allows. The bench, coverage
and mutants passed again on the new RTL (mutants 29 of 30 and 18 of 20 or
better, map latency 387 cycles).

Scan chains are now stitched by ``flow/scan_stitch.tcl`` at the start of the
resize step, on the globally placed database, so that ``repair_design``
buffers the chain links. The script traces each flop's clock to its port,
keeps each synchronizer's second stage directly after its first stage, splits
the ``core_clk`` flops into seven horizontal bands of equal count and runs
each band as a serpentine from the west to the east edge, where the
``scan_out`` pins are. It moves each ``scan_out`` port buffer from its tie
cell to the chain's last flop and removes the tie cells::

   Scan: chain lengths 637 636 636 636 636 636 636 276, 7 synchronizers kept in order, 8 tie cells removed

The floorplan and scan check passed every item, including the new chain
items, and failed as intended on a broken chain::

   PASS  utilization                  46.3% (target 46.0 +- 2.0): 43390 cells 311411 um2, 38201 taps 47797 um2, macros 1897943 um2
   PASS  core chain balance           636 to 637 flops (within 10%)
   PASS  scan coverage                4729 of 4729 flops on a chain
   FAIL  scan chain 2                 58 flops on core_clk, 0 on another clock, ends at nothing, ...   (bad input)

Placed timing with ideal clocks: worst slack +1.84 ns, ``core_clk
period_min = 10.51``. ``signoff run --early`` on the placed database passed
(20,664 timed endpoints, 16 exceptions). The core is now 2703.88 x 1803.36 um.

.. image:: img/p2_placed.png
   :width: 600

r2: clock tree and route with scan chains
-----------------------------------------

The tree step (``flow/cts.tcl``) built the tree, read the constraints again
and repaired timing. Hold repair inserted 1,613 buffers, nearly all on scan
links between neighbouring flops (``SCD`` pins), whose hold is timed at the
fast corner with ``scan_en`` free. Setup repair left one endpoint at -0.097 ns,
the test enable of ``u_gate_field.u_cell``::

   [INFO RSZ-0032] Inserted 1613 hold buffers.
   final |  0 | 19 | 8 | 3 | 0 | +0.0% | -0.097 | -66.2 | -0.1 | 1 | u_gate_field.u_cell/SCE

That path starts at ``scan_en``, which the flow's SDC leaves free and times
against ``core_clk`` at 12.35 ns with the test ports' 45% input budget.
Sign-off holds ``scan_en`` at 0 in the functional mode and times it at 40 ns in
the shift mode, so the miss exists only in the flow's combined view. It is
left as it is.

Global route had no overflow (usage 17%, 13%, 9% and 4% on met1 to met4,
2,072,911 um of wire). After repair the same flow-only path read -0.276 ns.
Antenna repair took five rounds (149, 30, 9, 6 and 3 violations; 1,010
diodes and 68 jumpers) and left 3 violations for detailed routing to settle.
Detailed routing converged to no violations in five iterations of about
5.5 minutes each on 8 threads (16,806, 10,454, 9,983, 1,028, 56, 0). The
antenna check then found 5 nets, the flow added diodes and routed again
incrementally twice, and 3 antenna nets remained. The whole route step took
70 minutes::

   Total wire length = 1487278 um.   (met1 625,442, met2 490,135, met3 305,990, met4 65,710)
   Total number of vias = 296566.
   [INFO ANT-0002] Found 3 net violations.

The finishing stage wrote ``6_final.odb``, the DEF and the netlist, then
extracted 46,353 nets with OpenRCX into ``6_final.spef``. The own checks ran
on that database; their excerpts are in ``runs/r2/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - Net capacitance, global route against OpenRCX
     - 90% of nets over 100 um within 10%
     - 31.7% of 2,938 compared nets, median error 17.8%, extracted over global-route capacitance 0.855 at the median, 837 nets unmatched (FAIL)
   * - Slack of the 100 worst endpoints after the tree against routed
     - each within 0.4 ns
     - 36 beyond, mean offset -0.558 ns (FAIL)
   * - ``core_clk`` skew, slow corner
     - 0.5 ns over registers, 0.3 ns at port registers
     - 1.121 ns and 1.011 ns, insertion 4.50 to 5.62 ns (FAIL)
   * - ``core_clk`` skew, fast corner
     - as above
     - 0.455 ns and 0.429 ns (FAIL at the port registers)
   * - ``ring_clk`` skew
     - 0.3 ns at port registers
     - 0.242 ns slow, 0.094 ns fast
   * - SRAM capture (SR-1)
     - margin >= 0
     - worst 0.935 ns at the fast corner (PASS)

Diagnosis so far, from the reports and not yet tested by a run. The global
route estimate is about 15% above extraction at the median, so the per-layer
RC of the technology set-up should be fitted to this SPEF with
``scripts/rc_fit.py`` before the next run. The 837 unmatched nets have to be
explained before the capacitance figure can be trusted (net names that
changed after global route are the first suspect). The slack offset follows
the same estimate error and the large ``core_clk`` skew: the gated branches
of the tree reach their registers up to 1.1 ns apart at the slow corner,
which the tree builder does not balance against the free branch.

.. image:: img/r2_routed.png
   :width: 600

The picture shows cells only, with fill cells in green, not the wiring.


A partial sign-off run on the r2 database
(``--only parasitics,slack,clocks,electrical,placement,routing,antenna,macros``)
reported, before this record was written::

   FAIL  antenna      0 of 1 items passed
           fail nets: 3 nets break an antenna rule: net5513 on met4 at u_line_store.u_old_b.u_macro/din0[13] (ratio 17520.40, at most 12698.00), ...
   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed

The scan shift simulation of the final netlist passed on all eight chains
(637, 636 x 6 and 276 flops).

The partial run then finished its timing checks (``runs/r2/signoff_partial.txt``)::

   PASS  slack        45 of 45 items passed
   FAIL  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 426 pins over; worst clkbuf_0_core_clk/A 1.122 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_region_stats.u_sram.u_macro/dout0[2] 28.88 fF (at most 27.56)
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/ss_100C_1v60/core_clk: 0.52412 ns (at most 0.5), u_stream_in.slot[0][6]$_DFFE_PP_/CLK at 5.689, mean 5.165
           fail slew/func/tt_025C_1v80: 318.49 ps (at most 150), u_stream_in.slot[0][6]$_DFFE_PP_/CLK; 51 of 4729 pins over
   figures: setup_slack_ns=0.72106 hold_slack_ns=0.036223 cell_area_um2=3.561e+05 wire_length_um=1.4873e+06

Routed setup meets the period in both modes with 0.72 ns to spare, and hold
with 0.036 ns. The worst slew sits on the clock root's input, which the port
drives over a long wire to the middle of the band: the next run should buffer
the clock port at the west edge and leave the tree's root there, and repair
the statistics SRAM's ``dout0[2]`` load, which the repair margin of 10% did not
cover after routing. The clock slew at the typical corner and the port skew
come from the same branch of the tree, into ``u_stream_in``.

The idle power check ran on the final netlist with its SPEF at the typical
corner, with activity from the workload's marked windows (all 148,959 pins
toggled or held)::

   load window: 30.874 mW standard cells (internal 17.99, switching 12.89), SRAMs 12.61 mW
   idle window:  1.514 mW standard cells, 1.30 mW of it in the clock tree
   IDLE POWER PASS  (4.90%, at most 15%)

OpenSTA warned 11,684 times that the SPEF names antenna diodes which the
netlist leaves out, so the diode pin capacitance is missing from both windows.
The same check failed as intended (67.22%) on
``tests/cases/idle_power_idle_on_load.txt``.

Whole sign-off run on r2
~~~~~~~~~~~~~~~~~~~~~~~~

The first whole ``signoff run`` (``-j 8``, all checks, 50 minutes) was made on
the r2 database at 0ca9b1a, whose flow inputs equal those of 11bc830. The
summary, with the passing groups shortened (``runs/r2/signoff_whole.txt``)::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": s_axis_tdata[0], s_axis_tdata[10], ...
   PASS  equiv        6 of 6 items passed
   FAIL  crossings    4 of 6 items passed
           fail unlisted/func: 21 crossings with no [[crossing]] entry: u_status_sync.ring_status[7] (core_clk) to u_ring_node.field_count[7] (ring_clk)
           fail qualified/u_config_sync.holding: u_status_sync.holding: matches no crossing that an earlier entry has not taken
   OPEN  electrical   13 of 19 items passed
   PASS  slack        45 of 45 items passed
   OPEN  antenna      0 of 1 items passed
   OPEN  clocks       13 of 16 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2954 s
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for galago_ivtc: run once with --record, and commit it
   SIGNOFF FAIL galago_ivtc (not signed off): 24 passed; failed: structure, crossings, record; open: antenna, clocks, electrical

DRC, LVS, static IR drop, power and gate simulation pass on the first try.
The two new failures are configuration. The six unread inputs are the two
LSBs of each luma sample, which the 8-bit reduction drops, and are now listed
under ``[[allow]]``. Synthesis names the status holding register after the
``ring_status`` output that it drives, so the qualified crossing entry now
names ``u_status_sync.ring_status``. A run of ``--only structure,crossings`` on
the same database then passed both (7 of 7 and 6 of 6 items). The record
check needs a run with ``--record``, which is kept for the run that is to be
committed.

The mutant draw of this run passed its bars but left three survivors:
``u_core_reset.stage_1`` without reset, ``u_region_stats.search_full`` without
reset, and ``!line_zero`` stuck at 1 in ``u_mcd.segment_done``.

Two script faults were found while reading the correlation figures. The
capacitance script and the RC fit matched SPEF names, from which they removed
the escapes of bus brackets, against database names that keep them, so every
bus-bit net (837 of 3,775 nets over 100 um) went unmatched. With one key on
both sides, the r2 capacitance figure is 34.8% of 3,775 nets within 10%
(median error 15.9%, extracted over global route 0.868 at the median), still
a miss. The length that global routing gives a net is 8% above the routed
length at the median and 32% above it at the 90th percentile, and the
extracted capacitance per routed um ranges from 0.128 to 0.208 fF between
the 10th and 90th percentiles. Even the best single scale on the global-route
estimate brings only 44% of nets within 10%, so this bar is not reachable by
fitting the layer RC alone.

The RC fit on the routed lengths of r2 (13,469 nets of 20 um or more) was
accepted and is now the technology set-up's table::

   layer   share       R now       R fit       C now       C fit
   met1    38.2%  8.9290e-04  1.2131e-03  1.7238e-04  1.7344e-04
   met2    32.5%  8.9290e-04  1.2228e-03  1.3623e-04  1.3767e-04
   met3    24.2%  1.5670e-04  1.6554e-04  2.1496e-04  1.9103e-04
   met4     5.2%  1.5670e-04  1.6737e-04  1.4813e-04  1.2951e-04
   C per-net error, current table: median 8.6%, 90th percentile 21.6%
   C per-net error, fitted table:  median 8.8%, 90th percentile 20.9%
   R per-net error, current table: median 12.5%, 90th percentile 18.3%
   R per-net error, fitted table:  median 0.3%, 90th percentile 0.7%

The fit against global-route lengths (``--lengths global``) was rejected by the
script (median error 52.5%) and is not used.

Fixes for r3
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - r2 miss
     - Cause read from the reports
     - Change for r3
   * - Clock root input slew 1.122 ns
     - 1,690 um of unbuffered wire from the ``core_clk`` port at x = 0 to
       ``clkbuf_0_core_clk`` at (1584, 919)
     - ``repair_clock_nets -max_wire_length 300`` after the tree
       (``flow/cts.tcl``)
   * - 371 diode pins over 0.75 ns at ss
     - Antenna diodes added after the last slew repair, several to a net
     - A buffer at each driven SRAM input (``flow/macro_buffers.tcl``), and
       ``repair_design`` with an incremental route after the diodes
       (``flow/antenna.tcl``)
   * - Antenna on three ``u_old_b`` data inputs
     - Long met4 wire ending on an SRAM pin
     - The same SRAM input buffers leave a short wire on each pin
   * - ``dout0[2]`` at 28.88 fF
     - Repair margin of 10% against an estimate 16% low
     - ``CAP_MARGIN`` and ``SLEW_MARGIN`` of 20
   * - Port skew 0.524 ns, clock slew 318 ps at tt
     - A leaf net of an inferred gate spanning 950 um (17 sinks on one
       ``clkbuf_16``), and unbalanced gated branches
     - ``-balance_levels``, leaf clusters of at most 20 sinks within 100 um
   * - Enable flops 300 to 500 um from their gates, field and search enables
       merged (DR-2)
     - Placement by connectivity, register merging in synthesis
     - Kept enable registers in ``stream_in``, and the four root gates with
       their enable flops placed together at the core centre before the tree
       (``flow/clock_roots.tcl``)
   * - Statistics capture behind an inferred gate (SR-1)
     - ``stats_data`` loaded under an enable
     - ``stats_data`` loads in every cycle, since its word is used only in
       the cycle after a read

r3: SRAM input buffers, root gates at the centre, clock tree trials
-------------------------------------------------------------------

Run r3 starts from synthesis at 387d3c8 (RTL changes for SR-1 and DR-2, the
fitted layer RC, and the r3 fixes above). Synthesis gave 41,163 cells, and the
field and search enables are now separate flops (``Kept registers: 0 arrays,
7 register cells``). Placement ended with a worst slack of +1.92 ns (ideal
clocks) at 46% utilization. The step before the tree moved the four root
gates and their enable flops to the core centre and buffered 300 SRAM inputs
(28 tied inputs left alone)::

   clock roots: u_gate_search.u_cell at (1361.8, 920.7), enable register u_stream_in.search_clk_en$_DFF_PN1_ with 0 buffers
   macro buffers: 300 inputs buffered, 28 tied or undriven inputs left

The first tree used ``repair_clock_nets -max_wire_length 300`` after the tree.
That found 46 long clock wires and put 83 buffers on them, on some branches
only, after the tree builder had balanced the latencies. The clock report on
the tree database (placement parasitics, ``DEV_PLACEMENT=1``) showed the
damage, and hold repair stopped at -1.096 ns on scan links::

   slow   ports     core_clk     117    4.682    6.903   2.221   FAIL
   slow   registers core_clk    4454    4.682    7.211   2.529   FAIL
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The run was stopped in global routing. Trees were then built on the same
placement in scratch variants, each judged by the same report:

.. list-table::
   :header-rows: 1

   * - Trial
     - Register skew, slow (ns)
     - Port register spread, slow (ns)
     - Worst clock slew, slow (ns)
   * - Repair limit 300 um (r3 first tree)
     - 2.529
     - 2.221
     - 0.403
   * - 500 um
     - 1.234
     - 1.084
     - 0.456
   * - 600 um
     - 0.885
     - 0.853
     - 0.444
   * - 800 um
     - 0.863
     - 0.692
     - 0.593
   * - 800 um with the stock tree options
     - 0.864
     - 0.688
     - 0.593

A buffered trunk from each port to the centre, placed before the tree, was
tried too. The tree builder then skipped every net already driven by a clock
buffer (``CTS-0105``), the root net with all its loads included, so it was
dropped. The limit of 800 um buffers only the two port wires, and was taken.
The level balancing and the smaller leaf clusters make no difference to skew
on this placement, and are kept because they leave 450 fewer clock pins.

Two attempts at global routing with the tree of 800 um stopped in the
project's antenna hook. The hook repaired slew and load after the diodes,
and ``repair_design`` stopped at once::

   [INFO GRT-0012] Found 0 antenna violations.
   repair_design -verbose -cap_margin 20 -slew_margin 20
   [ERROR EST-0104] inconsistent parasitics state

The first attempt called ``global_route -start_incremental`` ahead of
``repair_design``, the second after it, as the stock global-route step does,
and both stopped the same way. The hook now runs only ``repair_antennas``, as
in r2, and the diodes' load is left to the SRAM input buffers and to the
repair margins of 20%.

ECO round, tried on the r2 database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` reads the routed database with sign-off's extracted
parasitics for the slow and fast corners, locks the placed cells, repairs slew,
load and hold, and routes again only the nets whose pins changed. On a copy of
the r2 database it repaired what it was meant to::

   [INFO RSZ-0036] Found 7 capacitance violations.
   [INFO RSZ-0039] Resized 185 instances.
   [INFO RSZ-0038] Inserted 32 buffers in 61 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 675 nets to route again

Detailed routing then stopped two minutes in::

   [ERROR DRT-1231] Pin place5504/X does not have access point

The round is therefore not part of ``make signoff`` yet. The next step is to
destroy the wires of the nets at such pins as well and route again.

r3 results
~~~~~~~~~~

With the port-wire limit of 800 um, the tree, global routing and detailed
routing ran through. Global routing had no overflow (2,063,134 um). Antenna
repair in global routing took two passes (the flow's and the project's, with a
ratio margin of 30%), and detailed routing converged in seven iterations
(19,815, 11,051, 9,708, 1,366, 79, 2, 0), after which one antenna round of 29
diodes left no antenna net. Finishing wrote the database, DEF, SPEF and GDS
at 21:38, about three hours after synthesis started.

The whole sign-off run (``--record``, 60 minutes on 8 threads) gave, with the
passing groups shortened (``runs/r3/signoff_whole.txt``)::

   OPEN  electrical   11 of 19 items passed
           fail slew/func/ss_100C_1v60: 158 pins over; worst scan_out[6] 0.8642 ns (at most 0.75), ANTENNA_315/DIODE 0.8574 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_cadence.u_sram.u_macro/dout0[10] 55.24 fF (at most 27.56)
   PASS  slack        45 of 45 items passed
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row galago_ivtc:antenna: remove the row
   OPEN  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 322.06 ps (at most 150), u_mcd.u_min_tree.g_stage[0].result[16][10]$_DFF_P_/CLK; 72 of 4730 pins over
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 3083 s
   figures: setup_slack_ns=0.78812 hold_slack_ns=0.055254 cell_area_um2=3.4869e+05 wire_length_um=1.4846e+06 power_mw=77.136
   SIGNOFF FAIL galago_ivtc (not signed off): 26 passed; failed: antenna; open: clocks, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - r2
     - r3
   * - Setup, hold (ns)
     - +0.721, +0.036
     - +0.788, +0.055
   * - Antenna nets
     - 3
     - 0
   * - Slew misses at ss (pins)
     - 426, worst 1.122 ns at the clock root
     - 158, worst 0.864 ns at ``scan_out[6]``
   * - SRAM output load
     - 28.88 fF on ``u_region_stats`` ``dout0[2]``
     - 55.24 fF on ``u_cadence`` ``dout0[10]``
   * - Port-register arrival (sign-off)
     - 0.524 ns from the mean, 17 over
     - passes
   * - Clock slew at tt (pins over 150 ps)
     - 51, worst 318 ps
     - 72, worst 322 ps
   * - Own clock report, register skew at ss
     - 1.121 ns
     - 1.034 ns
   * - Net capacitance within 10%
     - 34.8% (after the name fix)
     - 37.9%
   * - Post-CTS slack within 0.4 ns of routed
     - 64 of 100
     - 26 of 100, mean -0.471 ns
   * - Idle power
     - 4.90%
     - 5.54%
   * - SRAM capture margin
     - 0.935 ns
     - 0.778 ns

The antenna failure is the stale pending row, since r3 breaks no antenna
rule, and the row is removed. The SRAM input buffers cured the antennas and
the data-input slews. Two misses remain for the next run, each traced in the
database:

- ``u_cadence.u_sram.u_macro/dout0[10]`` drives a diode and the repair buffer
  ``wire6600``, which global-route repair placed at (1783, 552), 820 um from
  the pin at (1496, 19). Buffers at the SRAM outputs, placed at the pin as the
  inputs now are, would leave only a short wire on each output.
- The worst clock slew at the typical corner is on
  ``clknet_1_0__leaf_search_clk_regs``, a leaf of 13 sinks of the search
  array's register tree that spans 570 x 280 um from one ``clkbuf_16``. The
  tree builder stops dividing at 15 sinks a region, and the leaf diameter
  limit of 100 um did not hold on this net.

The own clock report still measures 1.034 ns of register skew at the slow
corner, against 0.86 ns at the tree stage with placement parasitics. The
post-CTS slack of the worst endpoints is 0.47 ns more optimistic than routed
at the mean, which follows the same growth of skew after extraction.

With the stale antenna row removed from ``signoff/pending``, a partial run on
the same r3 database (``--only antenna,clocks,electrical,record``) gave
``PASS antenna``, and ``OPEN`` for clocks and electrical, whose misses all
stand under their pending rows. Its ``record`` item reported an error only
because none of the checks chosen gives a figure. The whole run has not been
repeated with the new pending list, so the last whole verdict on record is
the ``SIGNOFF FAIL`` above.

r4: clock-net repair, SRAM output and port buffers, antenna drivers
-------------------------------------------------------------------

Run r4 starts from the r3 placement (placement inputs unchanged since
af6b851) and reruns the tree, routing and finishing on the flow inputs of
49804bf. Each change answers one r3 miss, traced in the r3 database:

.. list-table::
   :header-rows: 1

   * - r3 miss
     - Cause found in the r3 database
     - Change for r4
   * - Clock-pin slew at tt: 72 pins, worst 322 ps
     - A ``clkbuf_16`` drove 12 to 17 leaf buffers over up to 570 x 280 um,
       about 0.3 pF, which its own table puts at 0.31 ns at the typical
       corner; the clock ports drove 470 um of wire; two root gates were
       marginal
     - ``flow/clock_nets.tcl`` after the tree: a clock buffer at each clock
       port, clones of slow tree buffers beside them (two-means split of the
       loads, no new level), synthesis clock gates sized to ``sdlclkp_4``,
       the tree buffers of the largest gates moved beside them
   * - ``dout0[10]`` of the cadence SRAM at 55.24 fF (limit 27.56)
     - Global-route repair put the output's buffer far from the pin
     - A ``buf_4`` just outside the halo in front of each used ``dout0``
       pin, its short net ``dont_touch`` (224 outputs)
   * - ``scan_out[6]`` at 0.864 ns
     - The port's buffer stood 1,950 um from the port, and the routed net
       ran 1,470 um on met1
     - ``flow/port_buffers.tcl``: the lone buffer of each port moved beside
       its port (106 ports)
   * - 141 diode pins at 0.857 ns
     - Nine long nets of ``buf_2`` and ``clkbuf_4`` drivers took 15 to 23
       diodes each after the last repair
     - The antenna hook sizes up the driver of each net with four or more
       diodes (48 drivers in r4)

Trials of the clock-net repair on the r3 tree, each judged by the typical
slew at placement parasitics in a fresh session and by the own clock report
(``DEV_PLACEMENT=1``, slow corner):

.. list-table::
   :header-rows: 1

   * - Variant
     - Clock nets over 150 ps (tt, estimate)
     - Register skew, slow (ns)
     - Port-register spread, slow (ns)
   * - r3 tree as built
     - 44
     - 0.863
     - 0.692
   * - Buffers at every slow gate and half way along single-load wires, clones beside drivers
     - 0
     - 1.881
     - 1.881
   * - Clones half way to their loads
     - 2
     - 1.507
     - 1.364
   * - Tree buffers moved beside every slow gate
     - 2
     - 1.522
     - 1.522
   * - Clones beside drivers, gates sized up, no series buffers (taken)
     - 3
     - 1.040
     - 0.945

Two tool faults were met on the way. A ``repair_design`` with the 50% slew
margin that the sky130hd closing notes give for diode load crashed before
the tree on the r4 netlist::

   19000 |     +0.2% |    1142 |      30 |            26 |     25460
   Command terminated by signal 11

A backtrace showed a stack overflow in the timer's levelization
(``sta::Levelize::visit``, 34,700 frames, under ``Resizer::resizeToTargetSlew``).
The same margin stalled the global-route repair for over 15 minutes at
33,000 of 47,007 nets, so the margin stays at 20% and the drivers of
diode-laden nets are sized up directly. The ECO round (``flow/eco.tcl``),
tried again on the r3 database with 10% margins, resized 25 cells and freed
496 nets, but its detailed route began from 58,714 violations that did not
fall in two iterations, then stopped with ``DRT-1231`` on
``clkbuf_1_0__f__35024_/X``; after freeing those nets it began from 116,658.
It stays out of ``make signoff``.

The tree step (3 minutes) added 2 port buffers, 208 clones and sized up 14
gates, then 1,276 hold buffers. Global routing (9 minutes) had no overflow (2,106,121 um; usage
11.5%). Detailed routing took 50 minutes on 7 threads and converged in six
iterations (19,387, 10,434, 9,771, 1,154, 21, 0); two antenna rounds of 23
and 2 diodes then left no antenna net. Final wire: 1,521,124 um.

r4 results
~~~~~~~~~~

The whole sign-off run (``--record``, 45 minutes on 8 threads, database of
r4, configuration of a4560d8) gave, with the passing groups shortened
(``runs/r4/signoff_whole.txt``)::

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row galago_ivtc:electrical:*: remove the row
   PASS  slack        45 of 45 items passed
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/ss_100C_1v60/core_clk: 0.59825 ns (at most 0.5), u_stream_in.slot[0][53]$_DFFE_PP_/CLK at 5.407, mean 4.808; 36 of 117 port registers over
           fail slew/func/tt_025C_1v80: 163.23 ps (at most 150), u_line_store.gather_n[19]$_DFFE_PP_/CLK; 2 of 4730 pins over
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2686 s
   SIGNOFF FAIL galago_ivtc (not signed off): 27 passed; failed: electrical; open: clocks

Every slew, load and fanout item passes now; the electrical failure is only
the pending row, which is removed. A partial run on the same database with
the new pending list (``--only electrical,clocks``,
``runs/r4/signoff_pending.txt``) gave ``PASS electrical`` and ``OPEN clocks``,
whose three misses stand under the clocks row. The whole run has not been
repeated with that list, so the last whole verdict on record is the
``SIGNOFF FAIL`` above. Figures against r3:

.. list-table::
   :header-rows: 1

   * - Item
     - r3
     - r4
   * - Setup, hold (ns, sign-off)
     - +0.788, +0.055
     - +0.725, +0.075
   * - Slew misses at ss (pins)
     - 158, worst 0.864 ns
     - 0
   * - SRAM output load
     - 55.24 fF on ``u_cadence`` ``dout0[10]``
     - within limits
   * - Clock slew at tt (pins over 150 ps)
     - 72, worst 322 ps
     - 2, worst 163 ps
   * - Port-register arrival at ss (sign-off, at most 0.5 ns from the mean)
     - passes
     - 0.598 ns, 36 of 117 over
   * - Cell area (um2), power (mW), wire (um)
     - 348,690, 77.1, 1,484,640
     - 357,194, 80.0, 1,521,124
   * - IR drop, VPWR and VGND
     - 0.206%, 0.195%
     - 0.218%, 0.214%
   * - Own clock report, register skew and port spread at ss (ns)
     - 1.034, 0.910
     - 1.058, 1.002
   * - Net capacitance within 10%
     - 37.9%
     - 39.7%
   * - Post-CTS slack within 0.4 ns of routed
     - 26 of 100, mean -0.471 ns
     - 38 of 100, mean -0.374 ns
   * - Idle power
     - 5.54%
     - 5.98% (1.919 of 32.081 mW)
   * - SRAM capture margin (worst)
     - 0.778 ns
     - 0.885 ns (fast, ``u_line_store.u_mid_b``)

Scan shift, four-state simulation, SRAM capture and idle power pass on r4;
the clock report and both correlation checks miss their bars
(``runs/r4/``).

The port-register miss is new. Read from the final database with the
slow-corner extraction and no derate, the late port registers are the
stream's capture slots ``u_stream_in.slot[0][*]`` (5.34 to 5.41 ns), which
sit behind the synthesis clock gates ``_71433_`` and ``_71434_``; the early
ones are the stream's ungated control flops (``s_axis_tready``, ``count``,
``line_closed``, 4.46 to 4.49 ns). The clones split the slot flops' leaf
nets, and the outlying slots (``slot[0][24..26]``, ``[51..53]``, some 700 um
from their siblings) now hang on single long wires from clones beside the
drivers. The next step is to balance those branches: a delay on the
ungated port flops' branch with ``insert_buffer -load_pins``, or clones of
the slot flops' drivers placed next to the outlying flops, judged by the
port report of the tree database before routing. The worst of the two clock
pins at 163 ps, ``u_line_store.gather_n[19]``, is the only load of
``clock_clone_net_69``: the clone stands beside its driver at (1576, 1383)
and the flop at (977, 1383), 600 um of wire (0.10 pF) on one
``clkbuf_16``. The repair left such single-load wires to registers alone,
to keep series buffers out of the branches. A trial after r4 on the r3 tree
placed the clones of register groups 50% and 80% of the way to their loads:
the port-register spread at placement parasitics stayed at 0.949 and
0.908 ns (0.945 as taken), the register skew rose to 1.19 and 1.22 ns, and
four clock nets stayed over 150 ps at tt. Moving clones does not balance the
ports; a delay on the early, ungated branch is the next trial.

r5 and r6: delay chains above late registers, clones beside lone registers
--------------------------------------------------------------------------

Runs r5 and r6 start from the r3 placement again (placement inputs
unchanged since af6b851) and rebuild the tree, routing and finishing. Both
answer the two clock misses of r4, traced in the r4 database with the
sign-off extraction at the slow corner and no derate:

.. list-table::
   :header-rows: 1

   * - r4 miss
     - Cause found in the r4 database
     - Change
   * - Port registers of ``core_clk`` up to 0.598 ns from their mean at ss
     - The 54 stream capture slots ``u_stream_in.slot[0][*]`` (5.24 to
       5.41 ns) hang behind the synthesis gates ``_71433_`` and ``_71434_``,
       whose clock pins the tree builder reached through a chain of ten
       ``clkbuf_16`` delay buffers (``delaybuf_74`` to ``delaybuf_83``,
       about 0.22 ns each) to balance them with the free branch, at 4.345 ns.
       The gate and the two levels below it added another 0.9 to 1.1 ns, so
       the slots came 0.6 ns after the ungated stream controls (4.46 to
       4.56 ns) and the scan-chain ends (4.40 ns)
     - ``flow/port_skew.tcl`` after the clock-net repair: while the port
       register farthest from the mean is over 0.25 ns from it, it predicts
       the spread with each tree-builder delay buffer above the latest port
       register taken out, and removes the one that narrows it most (its
       loads move to its input net), timing again after each edit
   * - Clock slew at tt: 163 ps on 2 pins
     - ``u_line_store.gather_n[19]`` and ``u_stream_in.slot[0][53]`` were
       each the only load of a clone that stood beside its driver, 600 and
       683 um away
     - ``flow/clock_nets.tcl`` moves a clone that feeds one register over
       200 um away half way to it, once (no new level): 11 clones in r5 and r6

Run r5 had the port step alone. The trial first stopped with
``FLW-0940 no port registers``: the timer's names escape the brackets of
bus bits, so the registers were looked up by database instance instead, and
the clock ports are named in the list of ports left out, since the
clocks' source list did not exclude them. On the r4 tree the step then
measured 117 port registers, the same count as sign-off's. In the r5 tree
step it took out ``delaybuf_83``, ``82`` and ``81`` above the slots and
``delaybuf_9`` above the weave map's output registers (34 port registers)::

   port skew: round 1, mean 4.964 ns, worst u_line_store.gather_f1\[23\]$_DFFE_PP_/CLK at -0.528 ns
   port skew: delaybuf_83_core_clk removed (0.218 ns, 54 port registers below, 2 loads moved), predicted worst 0.427 ns
   ...
   port skew: round 5, mean 4.630 ns, worst u_mcd.tap_row\[0\]\[100\]$_DFFE_PP_/CLK at +0.213 ns

The own clock report on the r5 tree database (placement parasitics, slow
corner) read a port-register spread of 0.394 ns against 0.920 on r4's, but
a register skew of 1.009 ns: the latest registers, the status holding
register ``u_status_sync.ring_status``, sit below other delay chains. Run r6
adds a second phase to the same step, over all 4,454 registers of
``core_clk``: it removes delay buffers above the latest register while the
predicted spread narrows and the port registers stay within their target.
It took out ``delaybuf_34``, ``27``, ``26`` and ``8``::

   port skew: registers round 1, spread 1.024 ns, latest u_status_sync.ring_status\[18\]$_DFFE_PP_/CLK at 5.401, port worst +0.213
   port skew: delaybuf_34_core_clk removed (0.286 ns, 2 loads moved), predicted register spread 0.751 ns
   ...
   port skew: registers round 5, spread 0.508 ns, latest u_mcd.region_segment\[0\]$_DFFE_PN0P_/CLK at 4.885, port worst +0.217
   port skew: no delay buffer above u_mcd.region_segment\[0\]$_DFFE_PN0P_/CLK narrows the register spread

Tree databases compared by the own clock report (``DEV_PLACEMENT=1``, no
derate) and by the typical-corner slew at placement parasitics in a fresh
session:

.. list-table::
   :header-rows: 1

   * - Tree
     - Port spread, ss (ns)
     - Register skew, ss (ns)
     - Register skew, ff (ns)
     - Worst register clock slew, tt (ns)
     - Hold buffers
   * - r4
     - 0.920
     - 1.009
     - 0.416
     - 0.136
     - 1,276
   * - r5 (port step)
     - 0.394
     - 1.009
     - 0.416
     - 0.103
     - 1,149
   * - r6 (port and register steps)
     - 0.394
     - 0.503
     - 0.229
     - 0.103
     - 941

Run r5 was stopped in detailed routing once r6's tree and global route were
read, and r6 went on. The r6 tree step took 5 minutes on 6 threads; global
routing had no overflow (2,096,806 um, usage 11.4%); detailed routing took
61 minutes on 7 threads, beside another run, and converged (19,004
violations at the first iteration, 0 at the end); two antenna rounds of 24
and 1 diodes then left no violation. Finishing took 4 minutes.

r6 results
~~~~~~~~~~

The whole sign-off run (``--record``, 40 minutes on 8 threads, database of
r6, configuration of d932dbf, which takes the clocks row out of the pending
list) passed every group (``runs/r6/signoff_whole.txt``, clock and slack
items in ``runs/r6/signoff_clocks_slack.txt``)::

   PASS  electrical   19 of 19 items passed, 327 s
   PASS  slack        45 of 45 items passed, 329 s
   PASS  clocks       16 of 16 items passed, 449 s
   PASS  lvs          11 of 11 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 2363 s
   SIGNOFF PASS galago_ivtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   pass port_skew/func/ss_100C_1v60/core_clk | 0.31565 ns (at most 0.5), u_line_store.gather_f1[23]$_DFFE_PP_/CLK at 4.405, mean 4.721; 0 of 117 port registers over
   pass slew/func/tt_025C_1v80 | 142.09 ps (at most 150), u_config_sync.cfg[1]$_DFFE_PN1P_/CLK; 0 of 4730 pins over

Figures against r4:

.. list-table::
   :header-rows: 1

   * - Item
     - r4
     - r6
   * - Setup, hold (ns, sign-off)
     - +0.725, +0.075
     - +0.686, +0.088
   * - Port-register arrival at ss (sign-off, at most 0.5 ns from the mean)
     - 0.598 ns, 36 of 117 over
     - 0.316 ns, none over (tt 0.183, ff 0.126)
   * - Clock slew at tt (sign-off, at most 150 ps)
     - 163 ps, 2 pins over
     - 142 ps, none over
   * - Own clock report at ss: register skew, port spread (ns)
     - 1.058, 1.002
     - 0.585, 0.500
   * - Own clock report at ff: register skew, port spread (ns)
     - 0.435, 0.418
     - 0.257, 0.198
   * - Cell area (um2), power (mW), wire (um)
     - 357,194, 80.0, 1,521,124
     - 355,804, 79.8, 1,511,559
   * - IR drop, VPWR and VGND
     - 0.218%, 0.214%
     - 0.218%, 0.214%
   * - Net capacitance within 10%
     - 39.7%
     - 39.6%
   * - Post-CTS slack within 0.4 ns of routed
     - 38 of 100, mean -0.374 ns
     - 34 of 100, mean -0.430 ns
   * - Idle power
     - 5.98%
     - 5.68% (1.811 of 31.890 mW)
   * - SRAM capture margin (worst)
     - 0.885 ns
     - 0.876 ns (fast, ``u_line_store.u_mid_b``)

Scan shift (eight chains, 636 to 637 flops and 276), four-state simulation,
SRAM capture and idle power pass on r6; the own clock report and both
correlation checks miss their bars (``runs/r6/``). The register skew of
0.585 ns at the slow corner is over the project's 0.5 ns: the earliest
registers (``u_line_store.gather_n[9]``, 4.270 ns) are not below any delay
buffer that could be taken out, and the step adds no delay. The port-register
spread is 0.500 ns against the project bar of 0.3 ns on the spread (sign-off
judges the distance from the mean, 0.316 ns). The worst post-CTS endpoints
are the comb units' ``step_above`` and ``extreme`` registers, about 1.0 ns
worse routed than after the tree; the mean offset grew from -0.374 to
-0.430 ns.


The slack-correlation miss was traced on its worst functional endpoint,
``u_comb_next.step_above[0][17]``, timed on the tree database with placement
parasitics (1.873 ns) and on the final database with its SPEF (0.847 ns).
The clock paths differ little (launch 5.201 against 4.939 ns, capture 16.974
against 16.724 ns); the data path from ``u_stream_in.pixel_x`` is 1.02 ns
longer routed (9.29 against 10.31 ns). Along it the total load of the
high-fanout buffers and gates is 25 to 55% above the placement estimate
(``place5122`` 0.116 against 0.163 pF, ``place4884`` 0.069 against 0.103,
``_35082_`` 0.033 against 0.051), and each stage is 0.06 to 0.14 ns slower.
The layer RC table of the technology set-up was fitted to extraction over
routed wire lengths (``scripts/rc_fit.py``), so it carries none of the
difference between a placement estimate's Steiner length and the routed
length of a net with many loads. A fit of the placement-stage wire RC
against placement-estimated lengths would fold that in; it changes the
technology set-up, and with it every stage from synthesis, and has not been
tried.

``make signoff`` from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of 4f998a2, its ``build/`` linked to an empty cache folder,
ran ``make signoff`` as one command with the Makefile's pinned thread counts,
beside the r6 routing and sign-off runs. It rebuilt the technology set-up,
synthesis, floorplan, placement, tree, routing, fill and GDS, then the whole
sign-off run and the own checks, in 136 minutes. The database it built
matches r6: setup +0.686292 ns, hold +0.087643 ns, cell area
355,803.744 um2, wire 1,511,558.59 um, port skew 0.31565 ns and clock slew
142.09 ps in the sign-off run, and the own checks gave r6's figures to the
last digit (clock report 0.500, 0.355 and 0.585 ns; 66 endpoints beyond
0.4 ns). Its sign-off verdict was ``SIGNOFF FAIL``, on that commit's
configuration only::

   FAIL  clocks       16 of 17 items passed, 364 s
           fail pending/*: nothing fails under the pending row galago_ivtc:clocks:*: remove the row
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 1294, recorded as 1322 (within 0.02)
   SIGNOFF FAIL galago_ivtc (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults

The clocks row was taken out in d932dbf, and ``runs/signoff.csv`` held r4's
figures until the r6 record (0e15b5f) wrote r6's. Every other group passed.
