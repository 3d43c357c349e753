Integration notes
=================

Galago-IVTC is one of four analyzers of the encoder, one per input. Each is
the same hard block, with its stream and weave map on its own DMA and weaver,
and the four register rings joined in one daisy chain. This page gives what
you need to connect one.

Stream
------

The frame-store DMA must drive parity on ``s_axis_tuser[1]`` on the first
beat of every field, and the parity must alternate from field to field. A
DMA that drives only the start-of-field bit leaves parity at 0, so every bottom
field is woven one line off and every second field sets the ``PARITY`` error.

Lines and fields need these gaps:

.. list-table::
   :header-rows: 1

   * - Gap
     - Minimum
     - Reason
   * - Between the last beat of a line and the first beat of the next
     - None. The block holds ``s_axis_tready`` low for the line flush, at most 32 cycles
     - The search array steps SEARCH_REACH (16) more times after each line
   * - Between the last beat of a field and the first beat of the next
     - None. The block holds ``s_axis_tready`` low until the map has been taken, under 4,000 cycles with ``map_ready`` held high
     - End-of-field work and map

The 1080i line period (2,400 cycles for 1,920 pixels) and vertical blanking
(about 54,000 cycles) leave ample room, so a DMA that sends each line in one
burst is never stalled inside a line.

Weave map
---------

The weaver can hold ``map_ready`` low for as long as it needs. The next field
then waits, so a weaver that stalls for longer than the vertical blanking
stalls the DMA.

Register ring
-------------

The four analyzers are chained ``ring_out`` to ``ring_in``. A frame reaches
the analyzer whose position on the ring equals its hop count, counted from 0
at the first analyzer after the host. After a core reset an analyzer holds
off its stream until the ring has re-sent the last committed configuration,
so a ring held in reset also holds off the stream.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (49.4 ns)
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (160 ns)

Both clocks must run during their reset. The resets can be asserted in any
order and at any time. In test mode (``scan_mode`` = 1) the reset
synchronizers are bypassed, and the tester drives both resets directly.

Power
-----

The block's supply pins are the met5 horizontal straps of ``VPWR`` and
``VGND``. The encoder's grid joins them at their west and east ends only, and
the IR-drop figures of this block assume exactly that feed. Signals use met1
to met4, so the encoder can route met5 over the block only where it does not
cross those straps. The block's static drop limit is 3% of the supply on each
rail. A level above this block must leave its own drop out of that share, since
the two drops add.

Test
----

``scan_en`` and ``scan_mode`` must be held low in functional use. There are
eight scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``core_clk`` and chain 7 on ``ring_clk``. Shift both clocks at 25 MHz.

Hand-off views
--------------

``make handoff`` writes the block's views to ``build/handoff``, with a
manifest that gives each file's sha256 and what made it: the final GDS, an
abstract LEF, the final netlist and one with supply pins, the SDC of both
modes and the flow's own, and for each corner a SPEF and a Liberty timing
view of each mode. The corners are slow (ss, 1.60 V, 100 C) with maximum RC
and fast (ff, 1.95 V, -40 C) with minimum RC, extracted as sign-off
extracts them. The ``shift`` views are timed at the 40 ns shift period
with ``scan_en`` and ``scan_mode`` held at 1, so they give the scan ports'
timing for the encoder's test mode, and the ``func`` views give the rest. The SRAM macros have typical-only models, which
sign-off derates by 10%, so timing through them is an estimate. The views
carry no derate, port driver or load, so the encoder applies its own to the
instance. The abstract obstructs every layer over the block, met5 included,
so a met5 route between the straps (see Power) needs a view with the straps
alone.
The mode SDCs take their port budgets from ``at_mean_arrival``, which the
sign-off command's ``/opt/signoff/sdc.tcl`` defines, so they must be read on
a machine that has that command, or with both budgets typed in.

The package also holds the technology set-up that the block was built and
signed off with, in ``setup/``. It has the platform settings with the
don't-use, clock-tree and hold cell lists and the routing layers
(``config.mk``), the layer and wire RC used before routing (``setRC.tcl``),
and the SRAM Liberty and LEF views as the set-up edits them. The
``records/`` folder holds the block's own checks on the delivered layout:
the capacitance and slack correlations, the three fits of the set-up's RC
to extraction, and the SRAM capture margin. Its ``margins.txt`` gives the
repair and slack margins of the flow and the derates, clock uncertainty and
slew limit of both modes. The manifest names the check that wrote each
record, and ``make handoff-views`` stops if a record is missing or older
than the final database.

The kit's SRAM Liberty views limit the slew at the address and mask pins
(``addr0``, ``addr1`` and ``wmask0``) to 0.04 ns, which no driver meets at
the slow corner. This limit is waived for the block. The block is timed
with the set-up's Liberty copies, which drop it, and the design limit of
0.75 ns (``set_max_transition`` in the functional SDC) stands in for it. If
you time the delivered netlist and SPEF with the kit's SRAM Liberty, these
pins show as slew violations. Use the copies in ``setup/lib`` instead, or
accept the violations.
