Galago-IVTC interface
=====================

Galago-IVTC receives three co-sited fields on one AXI4-Stream, scores how well
field n-1 weaves with field n and with field n-2, and sends the weaver one
33-entry weave map for field n-1 after the last pixel of field n.
Configuration and status travel on a daisy-chained register ring with its own
clock. This document gives what is seen at the ports and registers, fully
enough to build a bench and a reference model from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 81 MHz (12.35 ns) in functional mode, 25 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, asserted low, asynchronous assertion, release synchronized to ``core_clk``
   * - ``s_axis_tdata``
     - in
     - 30
     - core
     - [9:0] luma of field n, [19:10] field n-1, [29:20] field n-2
   * - ``s_axis_tuser``
     - in
     - 2
     - core
     - [0] start of field, [1] parity of field n (1 = bottom field). Read on the first beat of a field only
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - Last beat of a line
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - Beat accepted when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at a rising edge
   * - ``map_data``
     - out
     - 32
     - core
     - Weave map entry
   * - ``map_valid``
     - out
     - 1
     - core
     - Entry valid
   * - ``map_ready``
     - in
     - 1
     - core
     - Entry taken by the weaver
   * - ``map_last``
     - out
     - 1
     - core
     - High with entry 32, the frame entry
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 25 MHz (40 ns), asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, asserted low, asynchronous assertion, release synchronized to ``ring_clk``
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - Ring beat from the previous analyzer
   * - ``ring_in_start``
     - in
     - 1
     - ring
     - First beat of a frame
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - Beat valid
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - Beat accepted
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - Ring beat to the next analyzer
   * - ``ring_out_start``
     - out
     - 1
     - ring
     - First beat of a frame
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - Beat valid
   * - ``ring_out_ready``
     - in
     - 1
     - ring
     - Beat taken by the next analyzer
   * - ``scan_en``
     - in
     - 1
     - core, ring
     - Scan shift enable, held low in functional use
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode, held low in functional use. Bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - core, ring
     - Scan chain inputs, chains 0 to 6 on ``core_clk`` and chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - core, ring
     - Scan chain outputs, tied low in the RTL and connected by scan insertion

Every output is driven by a register through at most one gate. Both handshakes
follow AXI4-Stream rules: a source never waits for ready before asserting
valid, and holds data and valid until the beat is taken. Every ready output is
registered and is low while the logic behind it is in reset.

Picture geometry
----------------

The applied configuration gives the active width W and the field height H:

* W = 128 x ``WIDTH`` with ``WIDTH`` from 1 to 15, so W is 128 to 1,920.
* H = 4 x ``HEIGHT`` with ``HEIGHT`` from 2 to 135, so H is 8 to 540.

The picture is divided into 32 regions, 8 across and 4 down. A region is
RW = W/8 pixels wide and RH = H/4 lines high. Region r = 8 x row + col, where
row = y / RH and col = x / RW for line y and pixel x (integer division).

Stream
------

Each beat carries pixel x of line y of three fields. The 8-bit sample of each
field is its 10-bit luma with the two LSBs dropped:

* N[y][x] = ``s_axis_tdata[9:2]`` (field n)
* F1[y][x] = ``s_axis_tdata[19:12]`` (field n-1)
* F2[y][x] = ``s_axis_tdata[29:22]`` (field n-2)

A field is H lines of exactly W beats. The first beat of the field has
``s_axis_tuser[0]`` = 1, and only that beat. The last beat of each line has
``s_axis_tlast`` = 1, and only that beat. Parity p = ``s_axis_tuser[1]`` of
the first beat gives the parity of field n. Field n-1 has the other parity,
and field n-2 has parity p. The DMA must drive parity, and the parity of
consecutive fields must alternate.

Fields, line gaps and tready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axis_tready`` is high while a field is being received, except for the
line flush after each line and two stalls in line 0. After the last beat of
each line the front end steps D = (SEARCH_WIDTH - 1)/2 more times on its own,
so that the last segment of the line is scored, and ``s_axis_tready`` stays
low for at most 32 cycles from the cycle after the last beat of a line. The
1080i line period (2,400 cycles for 1,920 pixels) leaves 480 cycles, so the
line flush never stalls a DMA that sends each line in one burst.

In line 0, ``s_axis_tready`` stays low for at most 15 cycles at a time, and
at most 30 cycles in all, after an early start or a start that arrives before
an abandonment is complete (see Errors on the stream). If a commit reaches the core in the cycle before a start beat
is taken, ``s_axis_tready`` is low for the one cycle after that beat, and the
field runs on the new commit.

After the last beat of the last line, ``s_axis_tready`` stays low until the
end-of-field work is done and the last map beat has been taken. The block is
then between fields. ``s_axis_tready`` rises at the first rising edge of
``core_clk`` after the edge that takes the last map beat, or two edges later
if a commit is waiting at the core. A start-of-field beat that follows a
complete field is accepted only between fields.

The block is between fields when no field is in progress, the pipeline has
drained, the end-of-field work is finished, and the last map beat (or the
abandonment of the field) is complete. A waiting configuration commit is
applied at this point, before the block begins the next field. The first
field after a core reset is taken only after the first commit has been
applied (see Resets).

Minimum gaps: with ``map_ready`` held high, the block is between fields within
4,000 cycles of the last beat of a field. The DMA can always offer the next
field early; the block holds it off with ``s_axis_tready``.

Errors on the stream
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Error bit
   * - Beat without start of field while no field is in progress
     - Taken and discarded
     - ``NO_SOF``
   * - ``s_axis_tlast`` before pixel W-1 (short line)
     - Field abandoned
     - ``LINE_LENGTH``
   * - No ``s_axis_tlast`` on pixel W-1 (long line)
     - Field abandoned
     - ``LINE_LENGTH``
   * - Start of field while a field is in progress (early start)
     - Field abandoned, then the beat starts a new field
     - ``EARLY_SOF``
   * - Parity equal to that of the previous field that started
     - Field processed as usual, flag set in the frame entry of its map
     - ``PARITY``

An abandoned field gives no map and no history entry, and does not advance
the field count. After an abandonment caused by a line length error, the
following beats are discarded without ``NO_SOF`` until the next start of
field. For an early start, or a start that arrives before an abandonment is
complete, the block takes the start beat and the next beat, and holds
``s_axis_tready`` low for at most 15 cycles for each abandonment still in
progress, after the next beat when one is in progress and before and after it
when two are, until the abandonments are complete and any waiting commit is
applied. At most two abandonments can be in progress when a
start beat is taken, one in the block and one start beat waiting ahead of it
in the two-beat input buffer. The new field then begins with the start beat,
and no beat is lost. A start-of-field beat with ``s_axis_tlast`` = 1
starts a field whose line 0 is short, so the field is abandoned at once with
``LINE_LENGTH``. It still counts as a field that started, for its own
``PARITY`` check and as the parity that the next field is compared with. The
first field after a core reset has no previous field, so it cannot raise
``PARITY``.

Measurements
------------

Comb metrics
~~~~~~~~~~~~

Two comb units score field n-1 woven with another field X. ``u_comb_next``
uses X = field n and ``u_comb_prev`` uses X = field n-2 (parity p in both
cases). For three vertically adjacent samples a (above), b (centre) and c
(below) of the woven frame, the comb score is:

* s = min(b - a, b - c) if b > a and b > c
* s = min(a - b, c - b) if b < a and b < c
* s = 0 otherwise

The triplet adds one to count k (k = 0, 1, 2) when s > ``COMB_T``\ k.

With FX the samples of X at the same column, stream line y scores these
triplets at every pixel x:

.. list-table::
   :header-rows: 1

   * - Parity p of field n
     - Lines
     - Triplet (a, b, c)
   * - 1 (n bottom)
     - y >= 1
     - (F1[y-1], FX[y-1], F1[y]) and (FX[y-1], F1[y], FX[y])
   * - 0 (n top)
     - y >= 1
     - (FX[y-1], F1[y-1], FX[y])
   * - 0 (n top)
     - y >= 2
     - (F1[y-2], FX[y-1], F1[y-1])
   * - 0 (n top)
     - y = H-1
     - (F1[y-1], FX[y], F1[y])

Each interior line of the woven frame is so scored exactly once per comb
unit, and the first and last woven lines are not scored. Every count from
stream line y belongs to the region of line y and pixel x.

Motion-compensated difference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each line j = 0 to H-2 and each 16-pixel segment s = 0 to W/16 - 1, the
search unit computes the SAD of field n against field n-2 at every offset
dy in {-1, 0, +1} and dx in {-D ... +D}, D = (SEARCH_WIDTH - 1)/2:

    SAD(dy, dx) = sum over x = 16s ... 16s+15 of | N[j][x] - F2[j+dy][x+dx] |

An offset is excluded when j + dy < 0, or when 16s + dx < 0, or when
16s + 15 + dx > W - 1. The segment minimum M is the least SAD over the
offsets that are not excluded, and Z = SAD(0, 0), which is never excluded.
Both belong to the region of line j and pixel 16s. The last line of a field
(j = H-1) is not scored.

Region statistics
~~~~~~~~~~~~~~~~~

Each region r holds eight 32-bit sums over the field, at word 8r + k of the
statistics memory:

.. list-table::
   :header-rows: 1

   * - k
     - Sum
   * - 0, 1, 2
     - ``u_comb_next`` counts for thresholds 0, 1, 2
   * - 3, 4, 5
     - ``u_comb_prev`` counts for thresholds 0, 1, 2
   * - 6
     - sum of segment minima M
   * - 7
     - sum of zero-offset SADs Z

No sum can overflow 32 bits. The memory needs no clear: the first line of each
region row writes its partial sums instead of adding them.

Normalization
~~~~~~~~~~~~~

With q = ``WIDTH`` x ``HEIGHT`` (so a region holds 16q pixels), L the bit
length of q (L = 2 for q = 2 or 3, up to L = 11), and
m = floor((2^(L+7) - 1) / q), which lies in 128 to 255, the metrics of region r
are:

* cn = min(255, (S_next x m) >> (L + 6)), where S_next = sum of words 0, 1, 2
* cp = min(255, (S_prev x m) >> (L + 6)), where S_prev = sum of words 3, 4, 5
* ms = min(255, (word 6 x m) >> (L + 9))
* zs = min(255, (word 7 x m) >> (L + 9))

The frame entry's cn and cp use the sums of S_next and S_prev over all 32
regions, with each shift 5 larger. Its ms and zs are the means of the 32
region values, floor((sum of the region values) / 32). The normalization
always uses the geometry of the field that was measured.

Cadence matcher
---------------

History
~~~~~~~

Fields that complete are counted from 0 after a core reset (f). For field f
the matcher writes one history word {zs, ms, cp, cn} (cn in bits [7:0]) for
each entry e (regions 0 to 31, frame 32) into slot f mod 10. A history slot is
valid once written since the last core reset. Age a refers to field f - a.

For each age a with a valid slot, and the entry's metrics there:

* nc = (cn <= ``CLEAN_T``), pc = (cp <= ``CLEAN_T``)
* nm = (cn > ``MOTION_T``), pm = (cp > ``MOTION_T``)

Patterns
~~~~~~~~

A pattern position gives (en, ep): whether field n-1 and field n come from the
same picture, and whether field n-1 and field n-2 do.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Position 0
     - 1
     - 2
     - 3
     - 4
   * - 3:2 (mode 1)
     - 5
     - (1, 0)
     - (0, 1)
     - (1, 0)
     - (1, 1)
     - (0, 1)
   * - 2:2 (mode 2)
     - 2
     - (1, 0)
     - (0, 1)
     -
     -
     -

A candidate (mode, phase) puts age a at position (phase - a) mod period. At
that age the candidate is consistent when (not en or nc) and (not ep or pc),
and the age gives evidence for it when (not en and nm) or (not ep and pm).

Frame lock
~~~~~~~~~~

The frame state is a mode (0 none, 1 3:2, 2 2:2), a phase and a count from 0
to 15, all cleared by a core reset. For each completed field, after its
history has been written, the frame entry is updated first:

* Locked (mode not 0): the phase advances, phase' = (phase + 1) mod period.
  If age 0 is consistent with (mode, phase'), count' = min(count + 1, 15).
  Otherwise, if count > ``UNLOCK_STEP`` then count' = count - ``UNLOCK_STEP``,
  else the frame unlocks (mode' = 0, phase' = 0, count' = 0).
* Unlocked (mode 0): only when all ten slots are valid, a 3:2 phase is a lock
  candidate if it is consistent at every age and has evidence at some age,
  and likewise a 2:2 phase. If exactly one 3:2 phase is a candidate, the
  frame locks to it (mode' = 1, count' = ``LOCK_START``). Otherwise, if
  exactly one 2:2 phase is a candidate, it locks to that (mode' = 2,
  count' = ``LOCK_START``). Otherwise it stays unlocked (mode' = 0,
  phase' = 0, count' = 0).

Regions
~~~~~~~

Each region keeps a run count from 0 to 15, cleared by a core reset. When the
frame is locked after its update, run' = min(run + 1, 15) if age 0 of the
region is consistent with the frame's (mode', phase'), and run' = 0 if not.
When the frame is unlocked, run' = 0. The region is film when the frame is
locked and run' >= ``FILM_RUN``, and video otherwise.

Decisions
~~~~~~~~~

For a film region, with (en, ep) the frame's pattern at phase': weave with
field n if en, else weave with field n-2. For a video region, with its own
age-0 metrics: weave with field n if cn <= ``CLEAN_T`` and cn <= cp, else
weave with field n-2 if cp <= ``CLEAN_T``, else interpolate.

Weave map
---------

The map of the field leaves on ``map_data`` as 33 beats: regions 0 to 31 in
raster order, then the frame entry with ``map_last`` = 1. The first beat is
offered within 4,000 cycles of the last beat of field n, counting the whole
map when ``map_ready`` is held high. The map waits as long as the weaver
holds ``map_ready`` low, and so does the next field.

Region entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - Decision: 0 interpolate, 1 weave with field n, 2 weave with field n-2
   * - [2]
     - 1 film, 0 video
   * - [3]
     - 0
   * - [7:4]
     - Run count run'
   * - [15:8]
     - cn
   * - [23:16]
     - cp
   * - [31:24]
     - ms

Frame entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - Cadence mode' (0 none, 1 3:2, 2 2:2)
   * - [4:2]
     - Phase'
   * - [8:5]
     - Count'
   * - [9]
     - ``PARITY`` error for this field
   * - [10]
     - Parity p of field n
   * - [11]
     - 0
   * - [15:12]
     - Field count f mod 16
   * - [23:16]
     - Frame ms
   * - [31:24]
     - Frame zs

Register ring
-------------

Frames
~~~~~~

A ring frame is four beats. A beat with ``start`` = 1 opens a frame.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
   * - 0 (start)
     - [7] write, [6] done, [5:2] reserved, forwarded as received, [1:0] hop count
   * - 1
     - Register address
   * - 2
     - Data [15:8]
   * - 3
     - Data [7:0]

A node forwards every beat of a frame to ``ring_out`` in order and adds at
least one cycle of latency. While the next node is ready, the node offers each
beat on ``ring_out`` one cycle after taking it, and passes one beat per cycle.
It changes the beats as follows:

* Beat 0 with done = 0 and hop count 0: this node is the target and forwards
  the beat with done = 1.
* Beat 0 with done = 0 and a hop count above 0: forwarded with the hop count
  less one.
* Beat 0 with done = 1: forwarded unchanged.
* For a read that targets this node, beats 2 and 3 are replaced by the
  register's value, read at the ``ring_clk`` edge from which ``ring_out``
  offers beat 2.
* A write that targets this node takes effect at the ``ring_clk`` edge from
  which ``ring_out`` offers beat 3, so a stalled next node delays it.

A beat with ``start`` = 1 that arrives while a frame is incomplete abandons
the incomplete frame, whose write (if any) does not happen, and opens a new
frame. A beat with ``start`` = 0 that arrives while no frame is open is taken
and dropped. A reset anywhere on the ring therefore loses at most the frames
in flight and never shifts the framing. The node takes a beat only when it
has room for it, so a stalled next node stalls the ring.

Registers
~~~~~~~~~

Registers are 16 bits. Unused bits read as 0 and are ignored on write.
Addresses not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x4956
     - Identification
   * - 0x01
     - ``COMMIT``
     - W, R
     - 0
     - Write with bit 0 = 1 to commit. Reads [0] transfer in flight, [1] commit waiting
   * - 0x02
     - ``WIDTH``
     - RW
     - 15
     - [3:0] W/128. A write of 0 stores 1
   * - 0x03
     - ``HEIGHT``
     - RW
     - 135
     - [7:0] H/4. A write below 2 stores 2, above 135 stores 135
   * - 0x04
     - ``COMB_T0``
     - RW
     - 8
     - [7:0] comb threshold 0
   * - 0x05
     - ``COMB_T1``
     - RW
     - 24
     - [7:0] comb threshold 1
   * - 0x06
     - ``COMB_T2``
     - RW
     - 64
     - [7:0] comb threshold 2
   * - 0x07
     - ``CLEAN_T``
     - RW
     - 12
     - [7:0] metric at or below which a weave is clean
   * - 0x08
     - ``MOTION_T``
     - RW
     - 24
     - [7:0] metric above which a weave shows motion
   * - 0x09
     - ``LOCK``
     - RW
     - 0x0348
     - [3:0] ``LOCK_START``, [7:4] ``UNLOCK_STEP``, [11:8] ``FILM_RUN``
   * - 0x10
     - ``STATUS``
     - R
     - 0
     - [0] core ready, [15:8] field count f mod 256 of the last status transfer
   * - 0x11
     - ``ERRORS``
     - R, W1C
     - 0
     - [0] ``PARITY``, [1] ``LINE_LENGTH``, [2] ``EARLY_SOF``, [3] ``NO_SOF``. Sticky, cleared by writing 1
   * - 0x12
     - ``CADENCE``
     - R
     - 0
     - [1:0] mode, [4:2] phase, [8:5] count, of the last status transfer

Registers 0x02 to 0x09 are the register file, the master copy of the
configuration. Reads return the register file, not the configuration that the
core applies.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

A write of 1 to ``COMMIT`` bit 0 copies the register file into the commit
snapshot. When the configuration transfer is free, the newest snapshot that
has not been sent is loaded into the holding register and sent to the core.
The core applies it when it is next between fields. The last commit therefore
always takes effect, complete, and earlier commits that were overtaken while
waiting may never be applied. ``COMMIT`` reads [0] = 1 from the snapshot load
until the transfer has completed, and [1] = 1 while a snapshot waits to be
sent.

A write to a configuration register while a transfer is in flight changes the
register file only. A commit during a field takes effect from the first field
that starts after the block is between fields, if no earlier transfer is
waiting. A commit made while one waits is sent after it, and can take effect
a field later, from the field after the next. The core never waits on the
ring. A field runs on the configuration applied when the block begins it, so
a commit that reaches the core up to 27 cycles after the field's start beat
was taken can still apply to it.

Status transfer
~~~~~~~~~~~~~~~

After each map, each abandoned field and each error on the stream, the core
sends the field count and the cadence state of its last map, with the error
bits gathered since the last status transfer. The ring updates ``STATUS``
[15:8] and ``CADENCE`` from each transfer and ORs the error bits into
``ERRORS``. A status that meets a transfer in flight is sent once that
transfer completes, with the newest field count and cadence state and every
error bit gathered in the meantime. ``STATUS``, ``CADENCE`` and ``ERRORS``
therefore show a map, an abandoned field or an error within 15 ``ring_clk``
cycles of the last map beat being taken, of the abandonment or of the beat
that raised the error. While the ring is held in reset the core keeps the
status that waits, and the ring shows it within 17 ``ring_clk`` cycles of the
release of ``ring_rst_n``. A core reset clears the status and error bits that
have not been sent, and the field count and cadence state that the core
sends before its first map after the reset are 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Core to idle, ``s_axis_tready`` and ``map_valid`` low, applied configuration to defaults, history and lock state empty, error bits and field count cleared
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Register file, snapshot and ring status to defaults, frame in flight dropped, ``ring_in_ready`` and ``ring_out_valid`` low

The clock of the domain must run during the minimum length. Both resets
assert asynchronously and release through a two-stage synchronizer, and the
four cycles cover the two stages and the two-stage synchronizers of the
crossing that the domain must clear.

Core reset alone. The core returns to idle and holds ``s_axis_tready`` low
until it has applied a configuration from the ring. The ring sees the core
leave reset and commits the last snapshot on its own, so the core and the ring
agree on the configuration after the reset. ``STATUS`` [0] reads 0 from at
most 3 ``ring_clk`` cycles after ``core_rst_n`` falls until the core has
applied that commit. A fall inside the synchronizer's setup or hold time at a
``ring_clk`` edge can add one cycle. While the ring is held
in reset the core therefore also holds off the stream. A transfer in flight
when the core reset arrives is completed or repeated, never half applied,
and the first field after the reset can run on it. A snapshot committed
during the reset then applies from the next field. If you hold
``core_rst_n`` low for at least four ``ring_clk`` cycles while
``ring_rst_n`` is high, the ring's transfer already waits at the release, and
``s_axis_tready`` rises on the sixth rising edge of ``core_clk`` after the
release, whatever the core was doing when the reset arrived. After a shorter
reset it rises no earlier, and a release close to an edge, inside the
synchronizer's recovery or removal time, can add one cycle.

Ring reset alone. The register file and snapshot return to their defaults,
and the ring commits them on its own when it leaves reset. The core keeps its
applied configuration until that commit is applied between fields.
``STATUS`` [0] reads 1 once the ring is out of reset, because the core keeps
its configuration. The holding register that drives the crossing has no
reset, so a ring reset never changes the configuration under a capture.

Both together. The two commits above meet in one transfer: the core applies
the defaults once both are out of reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring write to a configuration register during a transfer
     - Register file changes, the transfer carries the earlier snapshot
   * - Two commits while a transfer waits for the core
     - The newer snapshot is sent after the waiting transfer, the older one in between is not
   * - Commit during a field
     - Applied once the block is between fields, before it begins the next field, if no earlier transfer is waiting. A commit made while one waits is sent after it, and can take effect a field later, from the field after the next
   * - Statistics writes from the comb units and the search unit
     - Different words of a region. Their order is free and every result is the same
   * - Map backpressure against a new field
     - The new field waits, with ``s_axis_tready`` low, until the map is out
   * - Map, abandoned field or error while a status transfer is in flight
     - Sent when the transfer completes, with the newest status and every error bit gathered meanwhile
   * - Ring read of ``ERRORS`` and a status transfer in one cycle
     - The read returns the value before the update
   * - Ring write of 1 to an ``ERRORS`` bit and a status transfer setting it in one cycle
     - The bit stays set
