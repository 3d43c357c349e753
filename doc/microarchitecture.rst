Galago-IVTC microarchitecture
=============================

The block is one flat hard block, ``galago_ivtc``, on sky130hd with seven
sky130 SRAM macros. The core runs at 81 MHz (12.35 ns) and the register ring
at 25 MHz, asynchronous to it. The front end (stream input, line store, comb
units, search array, statistics) advances once for every accepted beat, and
the back end (statistics memory, cadence matcher, weave map) runs freely on
valid-tagged data.

Units and instances
-------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_core_reset``
     - ``reset_sync``
     - ``core_clk``
     - Core reset synchronizer, bypassed by ``scan_mode``
   * - ``u_ring_reset``
     - ``reset_sync``
     - ``ring_clk``
     - Ring reset synchronizer, bypassed by ``scan_mode``
   * - ``u_stream_in``
     - ``stream_in``
     - free, field gate
     - Skid buffer, ``s_axis_tready``, start-of-field detection and the enable register of every root gate on the free clock. Luma reduction, pixel, line and field counters, geometry checks and line flush behind the field gate
   * - ``u_gate_field``, ``u_gate_search``, ``u_gate_stats``, ``u_gate_eof``
     - ``clock_gate``
     - ``core_clk``
     - Root clock gates of the field-rate units, the search array, the statistics and the end-of-field units
   * - ``u_line_store``
     - ``line_store``
     - field gate
     - Five line buffers ``u_cur``, ``u_mid_a``, ``u_mid_b``, ``u_old_a``, ``u_old_b`` (``sram_512x32``)
   * - ``u_comb_next``, ``u_comb_prev``
     - ``comb_metric``
     - field gate
     - Comb scores and threshold counts per pixel
   * - ``u_mcd``
     - ``mcd_search``
     - search gate
     - Tap rows, broadcast registers, 3 x ``SEARCH_WIDTH`` ``mcd_accumulator``, capture registers and ``mcd_min_tree``
   * - ``u_region_stats``
     - ``region_stats``
     - stats gate
     - Per-line partial sums, statistics memory ``u_sram`` (``sram_256x32``), end-of-field read
   * - ``u_cadence``
     - ``cadence_matcher``
     - end-of-field gate
     - Normalization, history and lock state in ``u_sram`` (``sram_512x32``), frame lock, region film or video, decisions
   * - ``u_weave_map``
     - ``weave_map``
     - end-of-field gate
     - Map output register and handshake
   * - ``u_config_sync``
     - ``config_sync``
     - both
     - Commit snapshot, holding register, four-phase handshake, core capture and applied configuration
   * - ``u_status_sync``
     - ``status_sync``
     - both
     - Status holding register and four-phase handshake from core to ring, with the newest status and the gathered errors kept for the next transfer while one is in flight
   * - ``u_ring_node``
     - ``ring_node``
     - ``ring_clk``
     - Frame decode and forwarding, register file

The plan's macro names (``u_line_store/u_mid_a`` and so on) are the wrapper
instances. The kit macro inside each wrapper is ``u_macro``.

Package
-------

``galago_pkg`` holds ``SEARCH_WIDTH`` (odd, 25 to 41) and the layout of the
64-bit configuration vector that the register file, the snapshot, the holding
register and the applied configuration share:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
   * - [3:0]
     - ``WIDTH``
     - 15
   * - [11:4]
     - ``HEIGHT``
     - 135
   * - [19:12]
     - ``COMB_T0``
     - 8
   * - [27:20]
     - ``COMB_T1``
     - 24
   * - [35:28]
     - ``COMB_T2``
     - 64
   * - [43:36]
     - ``CLEAN_T``
     - 12
   * - [51:44]
     - ``MOTION_T``
     - 24
   * - [55:52]
     - ``LOCK_START``
     - 8
   * - [59:56]
     - ``UNLOCK_STEP``
     - 4
   * - [63:60]
     - ``FILM_RUN``
     - 3

Signals between units
---------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``cfg[63:0]``
     - ``u_config_sync``
     - all core units
     - Applied configuration. Changes only in the cycle after a capture
   * - ``cfg_hold``
     - ``u_config_sync``
     - ``u_stream_in``
     - A commit waits for capture, or none has been applied since reset. No start of field is taken while it is high
   * - ``between_fields``
     - ``u_stream_in``
     - ``u_config_sync``
     - Register. High when no field is in progress, the pipeline has drained and ``eof_busy`` is low. It falls at the edge that takes a start of field. ``u_config_sync`` captures only when it is high
   * - ``field_start``
     - ``u_stream_in``
     - back end
     - Pulse when the first beat of a field is taken, with ``field_parity`` and ``parity_error`` valid from then until the next start. A start beat that ends its line at once is not taken, but it still sets ``field_parity``, ``parity_error`` and ``err_parity``
   * - ``field_abort``
     - ``u_stream_in``
     - back end
     - Pulse when a field is abandoned. Nothing of the field reaches the back end
   * - ``stats_valid``, ``stats_index[7:0]``, ``stats_data[31:0]``
     - ``u_region_stats``
     - ``u_cadence``
     - The 256 statistics words of a completed field, in index order, after the pipeline has drained
   * - ``field_end``
     - ``u_stream_in``
     - back end
     - Pulse when the last beat of the last line of a field is taken
   * - ``map_done``
     - ``u_weave_map``
     - ``u_stream_in``
     - Pulse when the ``map_last`` beat has been taken. ``u_stream_in`` is busy with the end of field from ``field_end`` until this pulse
   * - ``entry_valid``, ``entry_data[31:0]``, ``entry_last``, ``entry_ready``
     - ``u_cadence``
     - ``u_weave_map``
     - Map entries in map order, with a valid and ready handshake
   * - ``err_*``
     - ``u_stream_in``
     - ``u_status_sync``
     - One-cycle pulses for ``PARITY``, ``LINE_LENGTH``, ``EARLY_SOF`` and ``NO_SOF``
   * - ``status_send``
     - top level
     - ``u_status_sync``
     - ``map_done`` or ``field_abort``
   * - ``status_word[16:0]``
     - ``u_cadence``
     - ``u_status_sync``
     - Register. [7:0] field count f, [9:8] mode, [12:10] phase, [16:13] count, as of the last completed field
   * - ``ring_status[20:0]``, ``ring_status_valid``
     - ``u_status_sync``
     - ``u_ring_node``
     - Status word and its errors ([17] ``PARITY``, [18] ``LINE_LENGTH``, [19] ``EARLY_SOF``, [20] ``NO_SOF``) in the ring domain, with a one-cycle valid
   * - ``regfile[63:0]``, ``commit``
     - ``u_ring_node``
     - ``u_config_sync``
     - Register file, and a one-cycle pulse for a write of 1 to ``COMMIT`` bit 0
   * - ``commit_busy``, ``commit_waiting``, ``core_ready``
     - ``u_config_sync``
     - ``u_ring_node``
     - ``COMMIT`` [0] and [1], and ``STATUS`` [0], in the ring domain

Clock gating
------------

Every root gate is a ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``) whose
test enable is ``scan_en``. Its enable register sits in ``u_stream_in`` on the
free clock, so that the first beat of a field reaches a clocked skid buffer
and start-of-field detector and opens the gates itself. The search gate is
open from the start of a field until the last segment has left the search
array, the field gate until the front end has drained, the statistics gate
until the end-of-field read is done, and the end-of-field gate from the last
beat of a field until its map is out. An abandonment opens the gates for the
cycles needed to return every unit to idle.

The start-of-field decision also looks at the beat arriving at the input, so
that the enables are set at the edge that takes the first beat and the first
line of a field is taken without a stall. Every gate is open while the core
reset is asserted, so that each gated register sees clock edges during its
reset.

SRAM read timing
----------------

The kit macros register their inputs on the rising edge and drive read data
after the falling edge, then drive ``dout0`` unknown 1 ns after the next rising
edge. The register that captures ``dout0`` sits beside the macro and captures
at the rising edge that follows every read, whether or not a beat is taken
then. It is clocked from the same gated clock as the macro, with no further
gate, so that its clock cannot arrive late against the macro's ``clk0``.
