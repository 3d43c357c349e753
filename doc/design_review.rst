Design review
=============

The findings DR-1 to DR-11 are those of *Galago-IVTC design review*, which
checked the plan against the block implementation specification. Each was
fixed in the plan before the RTL was written. The findings SR-1 to SR-27
came up later in this project, in the specification and interface work, in
the runs and in the proof of mutant 109; each is fixed or listed as open.
The covering test is a bench run (``+test=NAME``), a flow check, a proof
task or a sign-off check.

Findings of the design review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - W = 1,920: the current pixel trails the live n-2 tap by 16 beats, so the last segment of line 538 waits for beats of the next field, and the map waits 55,000 cycles or deadlocks
     - high
     - After each ``s_axis_tlast`` the front end steps SEARCH_REACH more times with the taps beyond the line masked, and the segment carries its line and region
     - ``drain``: one field, 20,000 idle cycles, map within 4,000 cycles, region 31 checked; fields of H = 8 at the 1080i line period
   * - DR-2
     - The field gate closes after a field, and the first beat of the next field reaches a skid buffer and start-of-field detector that get no clock
     - high
     - Skid buffer, ``s_axis_tready``, start-of-field detection and every root gate's enable register run on the free clock
     - ``drain``: 10,000 idle cycles, then two fields checked, on RTL and both netlists (gatesim). Since 387d3c8 each root gate has its own kept enable register, and the step before the tree places the gates and their enable flops together at the core centre (run r3)
   * - DR-3
     - Memories start random in gate simulation, so the first field after reset adds to garbage, and a core reset at line 300 leaves partial sums behind
     - high
     - The first line of each region row writes its partial sums. History and lock state have valid bits in registers that a core reset clears
     - ``core_reset``: reset at line 300 of a 320-line field, then twelve fields checked; gatesim from random and all-ones starts
   * - DR-4
     - The ring could not refuse a beat, so it took beats during reset, and a reset after two beats of a frame left the next node splicing two frames
     - high
     - ``ring_in_ready`` and ``ring_out_ready``, registered and low in reset, and a ``start`` bit that lets a node drop an incomplete frame
     - ``ring``: a bench model of the next node, this node reset at each beat of a frame and during back-to-back frames
   * - DR-5
     - W = 1,280 programmed: a core reset alone returns the core to 1,920 while the register file reads 1,280, and a ring reset could change the bus under a capture
     - medium
     - The register file is the master copy, a commit loads a holding register with no reset, the core captures on the synchronized rising edge, and the ring commits on its own when either domain leaves reset
     - ``core_reset``, ``ring_reset``, ``both_resets``: resets at the minimum length at each cycle offset of a transfer, then readback and a field checked
   * - DR-6
     - ``set_max_delay -datapath_only`` is not valid OpenSTA, so no mode could be timed
     - high
     - ``set_max_delay -ignore_clock_latency 12.35`` with ``set_false_path -hold`` on every crossing and on both reset inputs, each with a comment
     - CI: the flow to global placement and ``signoff run --early`` in both modes
   * - DR-7
     - Yosys ties the test enable of the clock gates that it adds low, so scan shift drops bits behind them
     - medium
     - The scan step connects the test enable of every ``sdlclkp`` to ``scan_en``
     - Scan shift simulation through every chain of the final netlist (``make scan-shift``), passed on run r2
   * - DR-8
     - About 6,500 core registers in seven chains against about 300 ring registers cannot be balanced within 10% across eight chains
     - medium
     - Seven core chains balanced within 10%, one shorter ring chain
     - CI floorplan and scan check, chain lengths and ends after stitching, passed on run p2
   * - DR-9
     - Sign-off's utilization counts taps, so an outline sized from cells and macros alone reads 46.9% instead of 46%
     - medium
     - The core is sized from cells, taps and macros, with a die margin for the macros' tied-off port-1 pins
     - CI floorplan check, utilization after tap insertion
   * - DR-10
     - The comb units read only line y-1 of field n-1 and the live line, so ``u_mid_b`` was read by nothing and half the woven lines were never scored
     - medium
     - Each comb unit scores two triplets per pixel, and ``u_mid_b`` supplies the line above when field n is the top field
     - The reference model checks that every interior woven line is scored once per comb unit, and every run compares the comb metrics
   * - DR-11
     - A DMA that drives only the start-of-field bit leaves parity at 0, so every bottom field is woven one line off
     - medium
     - Kept: TUSER is two bits, the interface requires parity, and a parity that does not alternate sets ``PARITY`` and marks the map
     - ``errors``: a repeated parity, the ``ERRORS`` register and the frame entry's flag

Findings of this project
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - ``dout0`` goes unknown 1 ns after the rising edge that captures it. A capture register clocked 1.3 ns after the macro's ``clk0`` (an extra gate) gains setup, shows ample hold against data launched half a period earlier, and would sample invalid data on a real part
     - high
     - Every ``dout0`` capture register sits beside its macro on the macro's own gated clock, with no further gate. On the final layout a timing script checks at every corner that capture clock arrival plus hold time is earlier than ``clk0`` arrival plus the derated 1 ns and the wire delay
     - The capture-skew script on the routed database (``make sram-capture``), worst margin 0.839 ns on run r16 (0.787 ns on r14, 0.737 ns on r12, 0.511 ns on r11, 0.856 ns on r9, 0.848 ns on r7, 0.876 ns on r6, 0.885 ns on r4, 0.778 ns on r3; since r4 a buffer at each ``dout0`` pin adds to the data path's wire term). Since 387d3c8 the statistics capture register loads in every cycle and has no gate of its own
   * - SR-2
     - Two commits in one field: the holding register must stay stable for the first, so the second is either lost for good or mixed into the first
     - medium
     - Each commit loads a snapshot. When the transfer is free the newest unsent snapshot is loaded into the holding register and sent, so the last commit always takes effect, complete
     - ``commits``: two commits in one field, then readback and the next field checked
   * - SR-3
     - A field shorter than the applied height: the next start of field arrives while the core expects more lines, and a commit of the right height waits for a between-fields point that never comes
     - medium
     - An early start of field abandons the old field with ``EARLY_SOF`` and no map, and a waiting commit is applied before the new field's first beat is taken
     - ``commits`` and ``errors``: a short field with a commit of its height, the next field checked
   * - SR-4
     - A commit of W = 1,280 captured after the last pixel but before the end-of-field work changes the normalization of the field being finished
     - medium
     - Between fields means no field in progress, pipeline drained, end-of-field work and map finished. Commits are applied only then
     - ``commits``: a commit during a field, whose map uses the old geometry and the next field the new one
   * - SR-5
     - After a core reset the DMA's waiting beat is taken before the ring's automatic commit arrives, so the first field runs on the defaults
     - medium
     - After a core reset ``s_axis_tready`` stays low until the automatic commit has been applied. A ring held in reset therefore also holds off the stream
     - ``core_reset``: a field offered from the first cycle after each reset, checked against the committed configuration, and the rise of ``s_axis_tready`` timed from every release against *Galago-IVTC interface* (Resets)
   * - SR-6
     - Top field: field n line H-1 was never scored although both its neighbours exist, and comb counts from one stream line fell into two region rows
     - medium
     - A top field's last stream line also scores (F1[y-1], FX[y], F1[y]), and every comb count belongs to the region row of its stream line
     - Every run compares the comb metrics of both parities with the model
   * - SR-7
     - Run r13: with the layer C fitted over global-route lengths, the repair at global route no longer flagged a 660 um net from a ``buf_4`` (``net6622``), which the tree database estimated at 0.533 ns, and sign-off's slow corner, with 6% more C than the flow's extraction, read 0.764 ns against the 0.75 ns slew limit. The hold buffers added after the tree's slew repair had also left 12 drivers over the limit on the tree database
     - high
     - The tree stage repairs slew at a 35% margin, and again after hold repair (``flow/cts.tcl``, since 517c0da)
     - Run r14: no slew violation left for the repair at global route, and sign-off's slew items pass at every corner
   * - SR-8
     - The hand-off Liberty views carry no derate, because ``write_timing_model`` sets the SDC's derates aside, so an integrator who reads them alone loses the 5% OCV and the SRAMs' 10%
     - medium
     - None in the views. *Galago-IVTC integration notes* (Hand-off views) tell the integrator to apply its own derates to the instance
     - On the r12 and r14 databases a view written with every derate at 1.0 was identical to the one written with the project's derates apart from its library name, while the session's worst setup slack moved from 0.790 to 1.518 ns (r14, slow corner)
   * - SR-9
     - Run r15: the clock-net step split the subtree below the clock gate ``_71458_`` 23 times with clones fed from the gate's own net (``_35044_``), which a gate at its largest size cannot shed, and sign-off read 0.934 ns of slew on its 24 loads against the 0.75 ns limit. The step's guard against splitting below a slow net reads only pins that Liberty marks as clock pins, which no buffer input is
     - high
     - A clock gate's net takes at most one new clone a pass, so that its load is judged again before the next (``flow/clock_nets.tcl``, since 4821480). A trial that also held every buffer fed by a slow gate moved the load one level down (``clknet_0__35044_`` at 0.313 ns, 80 nets left over the step's limit) and was not adopted
     - Run r16: the step left ``_35044_`` at 0.448 ns by its own estimate, and sign-off's slew items pass at every corner
   * - SR-10
     - The ECO round repaired antennas between the incremental global route and the detailed route, where ``repair_antennas`` writes the global route of every net without wires into the database as wires, off the grid and over the rails, so the router held at about 3,950 violations on the r13 round
     - high
     - Antennas are repaired only after the detailed route (``flow/eco.tcl``, since f754ba4)
     - The round on the r13 database: 8 cells resized, 36 nets routed again, no router violation after five passes, and the whole sign-off run on its GDS passed
   * - SR-11
     - The ECO round on the r15 database, through ``make eco``, reported the clock gate net ``_35044_`` at 0.93 ns against the 0.75 ns slew limit and ended with nothing to repair and exit status 0, because ``repair_design`` leaves clock nets alone and the round did not check what stayed over the limit
     - high
     - The round lists the nets over the slew or load limit before the repair, sizes up the driver of each clock net among them or splits the net with a clone of its driver, and stops on any listed net that no repair changed (``flow/eco.tcl``, since c748172)
     - The round on r15 with the clock-net step off stopped on ``_35044_``. With it on, the net was split, the route and two antenna rounds ended clean, and the whole sign-off run on the result passed every group but the figure record, which holds r16's figures
   * - SR-12
     - The plan lays the search array out under a soft region guide, but with the search array's registers in a region of any type this OpenROAD's global placement counts 2,065,368 um2 of fixed cells against the 1,380,368 um2 region, which holds 22,976 um2 of taps, sets the region's density to -0.1 and diverges (GPL-0302, GPL-0307)
     - low
     - None in the flow. The search array is placed without a region, and the placer gathers it in the band between ``u_cur``, ``u_old_a`` and ``u_old_b``. Listed as open
     - ``make region-trial`` on the r18 database, with each region type
   * - SR-13
     - The proof of mutant 109 stated that each cover task checks its proof task's assertions along the cover trace, but SBY removes assertions from a cover task unless ``cover_assert`` is set, and it was not, so the three covers had been reached with the fourteen rules, the bounds and the statistics relation unchecked
     - medium
     - Every cover task sets ``cover_assert on`` (``formal/line_zero_search.sby``, ``formal/line_zero_stats.sby``), and the search miter's field cover, which the solver does not reach, is shown by a simulated field replayed on its model with its assumptions and assertions checked at every step (``formal/field_witness.py``)
     - ``cover``, ``cover_search`` and ``cover_comb`` reached again at steps 76, 66 and 54 with their assertions in the model. The ``witness`` step reached the field cover at step 2300 of 2501, and failed on a witness without the core reset and on one cut at 2000 steps
   * - SR-14
     - The observable mutant, which stands for a mutant that the proof of mutant 109 must see, was shown to fail the search miter's ``clean`` task, but only argued to change what the block gives at its ports, so a proof that failed on it could still have been failing on a change that no port shows
     - low
     - ``PROVE_MUTANT=observable`` runs a ``bench`` step (``formal/observable_bench.py``) that builds the top-level bench on the RTL and on the derived mutant and passes only when every run passes on the RTL and at least one fails on the mutant
     - The step at b536db0: all ten runs passed on the RTL and all ten failed on the mutant, each first at beat 0 (region 0, in the first region row) of the first weave map, whose ``ms`` field differed (``runs/formal/observable_b536db0.txt``). Given the search unit of the RTL as the mutant, no run failed and the step failed
   * - SR-15
     - The layer-model report of the capacitance correlation (``make cap-ceiling``) fitted each model by least squares on the relative error and called the result the best that the model could give, but least squares does not seek the count of nets within 10%: in the spacing trial its fit of the layer model gave 35.4% where the flow's own table gave 54.1%, and on r19 it gave 47.8% with cuts where a search finds 56.7%
     - low
     - The report now also refits on the nets within a shrinking band of the last fit and scales each fit, reports the best count found, and says that it is a search and not a proven maximum; the README and the pending row give the new figures
     - ``runs/spacing/cap_ceiling.txt``: on r19's tables and both arms of trial t1, each model's count is at least that of its least-squares fit (r19: 52.3% against 43.9% for the layer model)
   * - SR-16
     - The layer table gives every net on a layer one C. In r20 the signal nets over 100 um are centred (error median +0.1%, 53.8% within 10%), but the clock nets are estimated 10.4% high at the median (44.3% within) and the 54 under the tree's non-default rule, which doubles the spacing, 30.7% high (1 within), so a C fitted to all nets cannot suit both classes
     - low
     - None in the flow: this OpenROAD's estimate on global routes takes only layer RC, with no class of net; the table's C is the best count found over all classes (r20). Listed open with the capacitance correlation
     - The capacitance correlation's breakdown by class (``runs/r20/cap_correlation_classes.txt``; in the flow's own run of r21, ``runs/r21/cap_correlation.txt``)
   * - SR-17
     - A rebuild from a clean clone is taken to give the same bytes at every stage, but in r22 the global-route database differed from r21's in 8,667 bytes with the same inputs, thread counts and log, so a byte comparison alone cannot tell a changed route from an inert difference
     - low
     - None in the flow. ``scripts/odb_dump.py`` writes a database's instances, pins with their preferred access points, port access points, and nets with their guides and flags as text, for comparing two builds; it stops on a missing database. The master pins' access tables are not in the dump, since this OpenROAD's Python binding does not open them, so what the bytes hold is not found. Listed open
     - r22: the dumps of both global-route databases are equal (553,045 lines), the capacitance correlation printed r21's lines, and detailed routing wrote r21's database with r21's violation count at each of its 12 passes (``runs/r22/rebuild_compare.txt``)
   * - SR-18
     - A map, abandonment or error whose status met a transfer in flight was dropped and nothing sent it later, so ``ERRORS`` could stay 0x0000 after an abandonment right after a map or after beats without a start of field between fields, and ``STATUS`` could show field 1 after five maps under a held ring reset
     - high
     - The status crossing keeps the newest status word and a waiting flag, and sends the status, or gathered errors alone, as soon as the transfer is free. *Galago-IVTC interface* (Status transfer) gives the bound: 15 ``ring_clk`` cycles, 17 from a ring reset release
     - ``+test=status`` (failed on the previous RTL, 6 errors), ``make status-latency`` in CI (worst 11.2 and 11.5 cycles; 1,575 failures on the previous crossing)
   * - SR-19
     - A start beat with ``s_axis_tlast`` = 1 was dropped before the field was counted as started, so the parity check skipped it: the next field of the same parity as the field before raised ``PARITY``, and a repeated parity on the one-beat field was not flagged
     - medium
     - The parity check runs on every start beat that starts a field, taken or abandoned at once
     - ``+test=errors``, a one-beat field and its mirror (the frame entry of the next field had bit 9 set on the previous RTL)
   * - SR-20
     - The hand-off package held neither the generated technology set-up nor the correlation and margin records, and did not say that the SRAM copies drop the 0.04 ns pin slew limit
     - medium
     - ``make handoff-views`` copies the set-up, the own checks' records and a margins record, stops on a missing or stale one, and checks that only the three SRAM pin limits are dropped; *Galago-IVTC integration notes* (Hand-off views) states the exception
     - ``make handoff-views`` on run r23
   * - SR-21
     - The hold-cell list restricted nothing: the stock steps set the don't-use list, which bars every delay cell, so hold repair inserted ordinary buffers
     - medium
     - ``flow/hold_repair.tcl`` gives each hold repair (tree, global route, ECO round) the four hold cells and no other buffer, and every other step keeps the delay cells barred
     - Run r23: the tree stage's and global route's hold repairs inserted 924 and 83 hold cells and no other buffer
   * - SR-22
     - The hold false paths between the clocks started at the clocks, so they also cut hold from ``scan_en`` and ``scan_mode`` into ``ring_clk``, which pass through no synchronizer, and the flow never repaired those paths
     - medium
     - The cuts start at the registers of each clock. The scan swap lifts them and sets them again on the scan flops, since they name registers
     - Run r23's placed database in the flow's mode: 291 hold endpoints from ``scan_en`` and 168 from ``scan_mode`` into ``ring_clk``, none under the previous SDC
   * - SR-23
     - The floorplan check skipped an SRAM supply pin with no net and added the vias of both supplies, so a macro with ``vccd1`` off ``VPWR`` passed
     - medium
     - Each SRAM supply pin is judged on its own net and vias, and every instance's supply pins are checked against ``VPWR`` and ``VGND``, a pin without a net by the stored global connections
     - ``make check-floorplan-bad``: the new bad input fails both supply items, and passed the previous script
   * - SR-24
     - *Galago-IVTC interface* differed from the RTL in three places: a targeted write takes effect when the node passes beat 3 on, so it waits while the next node stalls, not when beat 3 arrives; ``STATUS`` [0] falls 2 to 3 ``ring_clk`` cycles after the core reset, not from it; and a start after two abandonments stalls line 0 twice, 25 to 29 cycles in all against the stated 15
     - low
     - The text states what the block does: the write at the edge from which ``ring_out`` offers beat 3, ``STATUS`` [0] at 0 from at most 3 ``ring_clk`` cycles after ``core_rst_n`` falls (the two-stage synchronizer and the read edge), and in line 0 at most 15 cycles low at a time and 30 in all (two abandonments at most, one in the block and one in the two-beat input buffer). The stated 32-cycle line flush holds (12 cycles at ``SEARCH_WIDTH`` 25) and stays
     - None run. The bounds are derived from the RTL
   * - SR-25
     - The tree step timed clock nets with met3's wire RC (0.166 ohm, 0.191 fF per um), so its port figures read every port register of ``core_clk`` 0.14 to 0.31 ns late against routed, and the spread that it left (0.215 ns) routed to 0.330 ns in r23
     - medium
     - Clock wire RC per Steiner um fitted to r23's extraction (0.558 ohm, 0.164 fF). The tree step's own port-register moves changed no figure on r24's tree and stay in
     - Own clock report on runs r24 and r26: port-register spread of ``core_clk`` 0.281 ns and 0.293 ns at the slow corner against the 0.3 ns bar
   * - SR-26
     - The tree step repaired setup to 0.1 ns and the global-route repair then changed paths that the post-CTS slack correlation compares: in r23 it took a placement buffer out of ``u_stream_in.pixel_x[0]``'s fanout, and the 100 worst endpoints sat 0.256 ns apart on the mean
     - low
     - The tree step repairs setup to 0.4 ns (*Galago-IVTC specification*, Stage setup margins)
     - Runs r24 and r26: the global-route repair removes no buffer, mean offset +0.130 and +0.095 ns; the 17 and 16 endpoints still beyond 0.4 ns are listed open
   * - SR-27
     - The antenna repair at global route worked to a 30% margin with the short SRAM nets dont_touch: on r24's tree it stopped with ODB-0373 on ``u_region_stats.read_data[11]``, and with the mark lifted its 1,032 extra diodes moved that net's buffer up a row, global routing took the net round a 440 um detour with eight diodes, and the SRAM pin read 80 fF against 27.56 fF
     - high
     - The repair works to the rule without margin, and the route stage's own repair runs with the marks lifted and sets them again after it
     - Run r26: the net keeps its 15 um route with no diode, and sign-off's load check passes with no pin over its limit (the worst SRAM pin load 6.144 fF against 27.56 fF)
