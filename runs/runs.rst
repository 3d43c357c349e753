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
