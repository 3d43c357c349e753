Galago-IVTC block specification
===============================

Galago-IVTC is the field-matching inverse-telecine analyzer of a 1080i
contribution encoder. The encoder places four of them, one per input. Each
receives fields n, n-1 and n-2 co-sited on one stream, scores combing and a
motion-compensated field difference, gathers the scores in 32 regions, tracks
3:2 and 2:2 cadence over ten fields and sends the weaver a 33-entry weave map
for field n-1. It is one flat hard block, ``galago_ivtc``, on sky130hd with
seven sky130 SRAM macros.

What is seen at the ports and registers is given in the interface document.
The units, instances and signals between them are in the microarchitecture
document.

Targets
-------

All timing targets hold at ss, 1.60 V, 100 C with 5% on-chip variation, and
hold is also checked at ff, 1.95 V, -40 C.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``core_clk``
     - 81 MHz (12.35 ns), three times the 27 MHz studio reference
   * - Ring clock ``ring_clk``
     - 25 MHz (40 ns), asynchronous to the core clock
   * - Uncertainty
     - 0.37 ns setup, 50 ps hold
   * - Stream input and output delay
     - 4.9 ns
   * - Weave map input and output delay
     - 5.6 ns
   * - Ring input and output delay
     - 18 ns of 40 ns
   * - Other ports
     - 45% of the period of their clock
   * - Throughput
     - One pixel per cycle: a 1,920-pixel line is taken in 1,920 cycles of the 2,400-cycle line period
   * - Map latency
     - The map for field n-1 leaves within 4,000 cycles of the last pixel of field n
   * - Starting utilization
     - 46% of the core (standard cells, taps and macros)
   * - Static IR drop
     - 3% of the supply on each rail, with 5 mW for each SRAM macro
   * - Idle standard-cell power
     - At most 15% of full load, with no field streaming
   * - Net capacitance from global routing
     - Within 10% of extracted for 90% of nets longer than 100 um
   * - Post-CTS slack of the 100 worst endpoints
     - Within 0.4 ns of routed, extracted slack

Size
----

The size moves most with ``SEARCH_WIDTH``, the number of horizontal search
offsets, which is odd and may lie from 25 to 41. It sets the number of
accumulators (3 x ``SEARCH_WIDTH``) and the minimum tree. It is set once,
after the first synthesis, to the value whose placed cell count comes nearest
36,000, and stays fixed from then on. Throughput does not depend on it.

``SEARCH_WIDTH`` is 25, so the array holds 75 accumulators. The first
synthesis, at the planned 33, gave 51,504 cells and 54,122 placed cells. At
25 synthesis gives 41,387 cells and placement 43,390 (run p2). That is still
above 36,000, but 25 is the smallest value allowed, so it is the nearest. The
excess comes from synthesis for timing, which maps adders and logic into more
and smaller cells than an area mapping does.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - Case analysis
   * - ``func``
     - 12.35 ns
     - 40 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1

The two clocks are asynchronous in every mode, and no clock groups are
declared. Every crossing and both reset inputs are bounded by
``set_max_delay -ignore_clock_latency 12.35``. Hold is cut on the reset inputs
and on paths that start at a register of one clock and end at the other, so
that hold from ``scan_en`` and ``scan_mode``, which are timed on ``core_clk``
and pass through no synchronizer, is still checked and repaired into
``ring_clk`` when the flow leaves them free. Only two-stage synchronizers on single request and acknowledge
bits cross, and the buses that they qualify are held stable by a four-phase
handshake. In ``scan_mode`` the reset synchronizers are bypassed so that the
tester drives the resets directly.

The clock enters on the west edge and is buffered to the middle of the band
between the macro rows, where the four root gates sit. The search gate serves
the search array, the field gate the line store, comb units and counters, the
statistics gate the statistics unit, and the end-of-field gate the cadence
matcher and weave map. Each gate's enable is a register on the free clock, so
the latch of the gate sees a full cycle less the gate's own insertion delay.

Scan
----

Every register is a scan flop. There are eight chains: seven on ``core_clk``,
balanced within 10%, and one shorter chain on ``ring_clk``. Chains do not
cross clock domains, and none ends on a synchronizer's first stage. They are
stitched by placement after global placement. Every clock gate, including
those that synthesis adds, has its test enable driven by ``scan_en``.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, sized from the first
synthesis so that standard cells, taps and macros fill 46% of the core. The
die leaves a margin of at least 10 um round the core, because the tied-off
port-1 pins of several macros face the core edge.

.. list-table::
   :header-rows: 1

   * - Position
     - Macro
     - Orientation
     - Pins face
   * - North row, west
     - ``u_line_store/u_mid_a``
     - MY
     - east channel and south
   * - North row, centre
     - ``u_line_store/u_cur``
     - R0
     - west channel and south
   * - North row, east
     - ``u_line_store/u_old_a``
     - R0
     - west channel and south
   * - South row, west
     - ``u_line_store/u_mid_b``
     - R180
     - east channel and north
   * - South row, centre
     - ``u_line_store/u_old_b``
     - MX
     - west channel and north
   * - South row, east
     - ``u_cadence/u_sram``
     - MX
     - west channel and north
   * - East edge, lower band
     - ``u_region_stats/u_sram``
     - MX
     - west and north

The macros of each row are flush with the north or south core edge, with
60 um channels between them. The band between the rows carries the data flow
from west to east: the input stage at the west edge, the comb units between
the two field n-1 buffers, the search array between ``u_cur``, ``u_old_a``
and ``u_old_b``, then the statistics, cadence and map logic near their macros
and the east edge. The north-east corner holds the ring node below the ring
pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``core_clk``, ``core_rst_n``, ``s_axis_*``, and south of them ``scan_en``, ``scan_mode``, ``scan_in``
   * - East
     - ``map_*`` and ``scan_out``, above the statistics macro
   * - North
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``, above the north-east corner

Signals route on met1 to met4. The power grid uses met1 rails, met4 vertical
straps and met5 horizontal straps, and the macros' met4 supply pins are joined
to met5 in a macro grid. The block's supply pins are the met5 straps. The IR
analysis feeds them only at their west and east ends, where the encoder's grid
joins the block.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Accumulate step
     - 12.35 - 0.37 uncertainty - 0.6 OCV - 0.72 clock to output - 0.47 scan setup = 10.2 ns
   * - SRAM read to first register
     - Half a period, 6.17 ns, less the macro's 0.58 ns (0.53 typical plus 10%)
   * - Stream input
     - 12.35 - 4.9 = 7.45 ns inside, first register within 200 um of the west edge
   * - Map output
     - 12.35 - 5.6 = 6.75 ns inside, output registers within 200 um of the east edge
   * - Ring ports
     - 40 - 18 = 22 ns inside
   * - Crossings and reset inputs
     - 12.35 ns, ignoring clock latency

The SRAM figures rest on the kit's typical-only models, so they are
estimates.

Stage setup margins
-------------------

Each stage is judged at ss, 1.60 V, 100 C with 5% OCV and the 0.37 ns setup
uncertainty already in the constraints. The margins below are what each stage
must show, or repair to, on top of that, so that the routed and extracted
design still meets the period.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Hold margin
     - Derivation
   * - Synthesis
     - 0
     - none
     - The netlist has no wires yet. ABC maps for delay at the full period, and
       placement is the first stage whose slack is read.
   * - Placement, ideal clocks
     - +1.1 ns worst slack
     - none
     - The ideal view lacks the tree's skew between launch and capture. The
       register skew target is 0.5 ns at the slow corner, and the
       placement estimate's signal wire C, fitted to extraction since run r8,
       leaves about 11% median error in net capacitance, worth about 0.1 ns
       on the longest wire-dominated paths. The skew target is met since
       run r7 (0.404 ns in r9, 0.490 ns in r7; 0.585 ns in r6, 1.058 ns in
       r4), but the margin was not enough alone before the fit: run r2 lost
       1.12 ns from placement (+1.84 ns) to routing (+0.72 ns) with a
       measured register skew of 1.12 ns, run r4 lost 1.20 ns (+1.92 to
       +0.725 ns) with 1.058 ns, and run r7 lost 1.26 ns (+1.92 to +0.664 ns)
       with 0.490 ns, most of it the placement estimate's load on
       high-fanout nets, 25 to 55% under the extracted load on the worst
       paths (run r6). With the fitted C, run r9 lost 0.62 ns (+1.74 to
       +1.120 ns) with 0.404 ns. Runs r11 and r12, with lower signal C and
       the tree builder moving clock gates away from their enables, lost
       1.11 ns (+1.44 to +0.330 ns) and 1.02 ns (+1.64 to +0.617 ns), so
       the margin is set at 1.1 ns. With horizontal and vertical wire C
       apart (r15, r16) placement reads +1.45 ns and routing +0.558 and
       +0.596 ns, a loss of 0.85 to 0.89 ns.
   * - Clock tree, after the SDC is read again
     - 0.4 ns (``tree_setup_margin`` in ``flow/cts.tcl``)
     - 0.15 ns (``HOLD_SLACK_MARGIN``)
     - Placement parasitics and the clock latencies both change at global
       route. In run r23 the tree step repaired setup to 0.1 ns, left the
       enable of clock gate ``_72586_`` at +0.21 ns, and the global-route
       repair then took a placement buffer out of ``u_stream_in.pixel_x[0]``'s
       fanout, so the post-CTS figures were those of another netlist
       (0.256 ns mean offset against routed). At 0.4 ns the global-route
       repair removes no buffer (run r24). Hold repair runs against the slow and fast corners in one
       session, while sign-off reads the fast corner alone with minimum RC.
       It inserts and sizes only the hold cells of the technology set-up
       (four delay cells), which every other step is barred from.
       Run r2 repaired hold to +0.15 ns and signed off at +0.036 ns, so
       0.15 ns is the least margin that has left hold positive.
   * - Global route
     - 0.1 ns
     - 0.15 ns
     - The same margins, against global-route parasitics. Detailed routing
       runs no timing repair, so this is the last repair before extraction.
   * - Detailed route and extraction
     - 0
     - 0
     - Sign-off requires no negative slack in either mode at any corner.
