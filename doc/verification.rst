Verification
============

The design is checked against the reference model in ``model/``, which is
written from the interface document and nothing else. The model generates the
scenarios in ``tests/cases/``: what the bench drives, and the weave maps and
register values that it must see. The self-checking top-level bench in
``tb/`` drives the ports only and compares every map beat and every ring read
with the model's values.

Test pictures
-------------

Bench and model draw the same synthetic pictures from one integer function,
so that no picture data has to be stored. A source picture has a 10-bit
identifier k. Its sample at column X and frame line Y is:

* u = (X + 5k) mod 64
* tri = 6 (31 - (u mod 32)) if u >= 32, else 6 (u mod 32)
* h = (X x 2654435761) xor (Y x 40503) xor (k x 97), in unsigned 32-bit arithmetic
* v(k, X, Y) = tri + (Y mod 64) / 2 + ((h >> 13) mod 8) + 8

v lies in 8 to 232. The picture pans by 5 pixels for each step of k, so a
weave of two different pictures combs, while a weave of the two fields of one
picture stays below the default comb threshold 0.

Pictures 768 and above are picture 0 moved: with d = k - 768,
v(k, X, Y) = v(0, X + (d mod 64), Y + 2 (d / 64)). A field of picture
768 + 64 r + c is then field line i + r of picture 0 from column c on, so
that field n of picture 768 + 64 (r + dy) + c + dx matches field n-2 of
picture 768 + 64 r + c exactly at the search offset (dy, dx), with a SAD of 0.

A field of picture k with parity p holds v(k, X, 2i + p) at line i. On the
stream, the 10-bit luma of that sample is 4 v + ((X + i) mod 4), so that the
two dropped bits change. A ticker replaces the bottom region row (field lines
i >= 3 H/4) of the three fields by pictures 512 + (t mod 256) of its own,
which move at every field even when the rest of the picture is film.

Scenario files
--------------

A scenario is a text file of 32-bit hexadecimal words, one per line, read by
``$readmemh``. The first word of each command is its opcode in bits [31:28].

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Words
   * - 0x1
     - Field. [15:0] line period in cycles, [19:16] error, [27:20] error line. Word 2: [31:22] picture of field n, [21:12] picture of field n-1, [11:2] picture of field n-2, [1] parity of field n, [0] ticker on. Word 3: [31:22], [21:12], [11:2] ticker pictures of fields n, n-1 and n-2, [1:0] gap g: when above 0, ``s_axis_tvalid`` is held low for g cycles after each beat x of line i with (x + i) mod 7 = 3, except the last beat of the line, and the line may end later by the sum of its gaps
     - 3
   * - 0x2
     - Idle. [27:0] cycles with no beat offered
     - 1
   * - 0x3
     - Ring write. [23:16] address, [15:0] data, [27] no wait, [26] done, [25:24] hop count. Waits until the frame has come back, unless [27] is set. A frame with done set or a hop count above 0 is for another analyzer and must come back unchanged, apart from the hop count, which is one less when done is clear
     - 1
   * - 0x4
     - Ring read. [23:16] address, [15:0] expected data, [26] done, [25:24] hop count. Waits for the frame and checks it. A frame for another analyzer carries [15:0] in beats 2 and 3 and must come back unchanged, as for a write
     - 1
   * - 0x5
     - Core reset. [15:0] length in ``core_clk`` cycles
     - 1
   * - 0x6
     - Ring reset. [27:24] mode: 0 a reset of [15:0] ``ring_clk`` cycles, 1 assert ``ring_rst_n`` and go on to the next command, 2 release it. While it is held, fields run on the geometry of the last commit, and the reset values apply from the release
     - 1
   * - 0x7
     - Expect map. The next 33 words are the map beats, in order. The map is queued for the map monitor, and the command does not wait
     - 34
   * - 0x8
     - Drain. Waits until every queued map has arrived, at most 20,000 ``core_clk`` cycles
     - 1
   * - 0x9
     - Backpressure. [15:0] cycles per map beat (0 or 1: ``map_ready`` held high), [23:16] ring stall s: when above 0, ``ring_out_ready`` is also held low for the first s ring cycles of every 32
     - 1
   * - 0xA
     - Mark. Prints ``FIGURE NAME_ns T`` with the simulation time T in ns and NAME from [3:0]: 0 ``load_start``, 1 ``load_end``, 2 ``idle_start``, 3 ``idle_end``
     - 1
   * - 0xB
     - Poll. [23:16] address, [15:0] value. Reads the register until it returns the value, at most 200 reads
     - 1
   * - 0xC
     - Both resets. [15:0] length in ``ring_clk`` cycles. ``core_rst_n`` and ``ring_rst_n`` are asserted together and released together
     - 1
   * - 0xD
     - Ring write during a field. [15:0] line. Word 2: [23:16] address, [15:0] data. The write is issued without waiting when the next field command starts that line. Several may be queued, and they are issued in order
     - 2
   * - 0xE
     - Core reset during a field. [15:0] line, [27:16] length in ``core_clk`` cycles, at least 4. The next field command asserts ``core_rst_n`` at the start of that line, in place of its first offered beat, and ends the field after the reset. The field gives no map
     - 1
   * - 0xF
     - End of scenario. Drains, waits 5,000 cycles for any unexpected map beat, then passes
     - 1

Error codes of a field command: 0 none; 1 short line (line [27:20] is 64
beats short); 2 long line (line [27:20] runs 1 beat past W without
``s_axis_tlast``, then the field stops); 3 early start (the field stops after
line [27:20], and the next field follows at once); 4 no start of field (the
first beat has ``s_axis_tuser[0]`` = 0); 5 and 6 line [27:20] of one and of
two beats, ended by ``s_axis_tlast``, after which the field stops. At line 0,
code 5 sends a start-of-field beat that also ends its line.

A field command offers each line as one burst of W beats, each beat held until
taken, then idles to the end of the line period counted from the line's first
offered beat. A map monitor runs beside the scenario and compares each map beat, as it
arrives, with the oldest queued map. A beat that arrives with no map queued
fails the run. The monitor measures the cycles from the last beat of each
field to its ``map_last`` beat, and the field commands measure the cycles from
the first offered beat of each line to its last accepted beat. The workload
run prints the largest of each as ``FIGURE map_latency_cycles N`` and
``FIGURE line_cycles N``.

After every release of ``core_rst_n`` the bench counts the rising edges of
``core_clk`` up to the one that raises ``s_axis_tready``, and checks the count
against *Galago-IVTC interface* (Resets). The rise must never come earlier
than stated, and after a reset long enough for the ring's transfer to wait, it
must come on the stated edge. The bench releases a core reset alone at a
falling edge of ``core_clk``, half a cycle away from the rising edges, so the
extra cycle of a release close to an edge does not arise.

The bench is also the ring: it drives ``ring_in`` as the previous analyzer
and takes ``ring_out`` as the next one, where each frame returns with the
done bit set. Frames addressed to other analyzers (hop count above 0) pass
through with the hop count less one. A ring reset drops the frames in flight,
so the bench forgets its outstanding frames when it resets the ring. The bench
uses the reserved bits [5:2] of beat 0 as a sequence number and checks it on
return, which also checks the order of frames. It holds ``ring_out_ready``
low one ring cycle in eight, and frames with an odd sequence number leave one
idle cycle before beat 2.

Each field takes its geometry from the last ``WIDTH`` and ``HEIGHT`` writes to
this analyzer that a commit followed, with the reset values after a ring
reset. The generator checks that this agrees with the model at every field.
Inside a field, every line after the first must end by
max(first offered beat, end of the previous line + 33) + W - 1, which holds
the line flush to its 32 cycles. A core reset drops a partly received map.
Writes of opcode 0xD for lines that the field never reaches are issued at the
end of the field.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - Fields of W = 1,920 and H = 8 at the 1080i line period of 2,400 cycles: 3:2 film until the frame locks, 2:2 film, video, and 2:2 film with a ticker. It prints the marks and the figures ``line_cycles`` and ``map_latency_cycles``
   * - ``core_reset``
     - Minimum-length core resets in mid-field and between fields, at every core cycle offset of a configuration transfer, at the start of lines 1 to 7 while the statistics of the line before are written back (line periods of 128 to 160 cycles), and at line 300 of a field of H = 320, followed by a field of H = 320 and twelve fields of 3:2 film that lock again. Six resets of 16 cycles land inside the two or four cycles in which the last search hold of a line waits, so that the ring's transfer waits at their release. Registers start from random values
   * - ``ring_reset``
     - Ring resets alone, in mid-traffic, during a held-back map and at every ring cycle offset of a configuration transfer, with the defaults committed by the ring. Registers start from random values
   * - ``both_resets``
     - Both resets together, and one after the other in either order, then fields on the defaults at W = 1,920. Registers start from random values
   * - ``ring``
     - Reset values, unused and read-only addresses, masking and clamping of every register, write-1-to-clear of ``ERRORS``, frames for other analyzers, back-to-back frames, reads of every address 0x00 to 0xFF while every register holds a value other than 0 (all four error bits, a locked cadence, a commit in flight), writes of 0xFFFF to every unused address, then every address read again, back-to-back frames while the ring stalls for 2 to 9 cycles, and a ring reset at every beat of a frame
   * - ``backpressure``
     - Map backpressure from 2 to 400 cycles per beat, which holds off the next field
   * - ``errors``
     - Short and long lines, early starts, a missing start of field, repeated parity, discarded beats after a line length error, the first field after a core reset, and a start beat that ends its line, with the next field's parity compared with it
   * - ``status``
     - Status that must reach ``STATUS``, ``CADENCE`` and ``ERRORS`` with no later transfer to carry it, each read twice, 1,000 and 2,000 ``ring_clk`` cycles after it: a field abandoned at its second beat just after a map, beats without a start of field between fields, and five maps while ``ring_rst_n`` is held low
   * - ``drain``
     - Fields of W = 1,920 followed by long idle times, so that each map comes out with no field behind it, then one field of W = 1,024 and H = 256 (q = 512) with lines back to back and comb thresholds of 0, whose statistics sums reach 18 bits
   * - ``commits``
     - Writes without a commit, commits during a field, three commits within one field, a commit before an early start, and commits that wait behind a held-back map
   * - ``narrow``
     - 3:2 film at W = 128 and H = 8 until the frame locks, then fields of H = 64. At H = 8: comb, clean and motion thresholds of 0x18, 0x24, 0x42 and 0x81 on pans of 1 to 8 steps, whose comb scores reach 184, with gaps of 0 to 3 cycles inside the lines; ``LOCK`` of 0x537 and 0xACE with 3:2 and 2:2 film until the frame locks and the regions turn film, then video until it unlocks; and moved pictures with lines back to back and gaps of 0 to 3 cycles, where field n is field n-2 moved by each of the 3 x ``SEARCH_WIDTH`` search offsets (75)

Status transfer latency
-----------------------

The bench reads the status registers through the ring, so it cannot time a
status transfer to the cycle. ``tests/status_sync_tb.sv`` drives the status
crossing alone, with the ring's reset synchronizer, at the two clock periods.
It sends 20,000 new status words and error bits at random gaps of 0 to 39
``core_clk`` cycles and holds the ring in reset across five of them, 200
times. Each must reach the ring's registers within the bounds of *Galago-IVTC
interface* (Status transfer): 15 ``ring_clk`` cycles, or 17 from the release
of a ring reset. The bench prints the worst latency seen and ends with
``STATUS LATENCY PASS`` or ``STATUS LATENCY FAIL``. It runs in CI as ``make
status-latency``. ``make status-latency-bad`` runs it on a copy of the
crossing patched by ``tests/cases/status_sync_dropped_send.patch``, which
drops a status that meets a transfer in flight, and must fail.

The simulation has no metastability, so each synchronizer captures its input
at the first edge after it changes. The bounds allow one more cycle at each
of the four synchronizer crossings of a transfer.

Surviving mutants
-----------------

The sign-off draw left mutants 17, 91 and 109 uncaught before the release
timing check was added. Each was applied by hand to a copy of the RTL outside
the repository, and the ten runs of the bench were run on it with Verilator,
built as the sign-off builds the bench. The unchanged RTL passes all ten runs.
The sign-off run of the lock, design, bench, coverage and mutants checks then
caught 30 of 30 mutants over all modules and 19 of 20 in control logic, with
109 as the only survivor. The root gate enables are not ports, and the bench
must not reach inside the design, so they are not checked.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Test
     - Result
   * - 17, ``u_core_reset.stage_1`` is never reset
     - The core leaves reset one ``core_clk`` cycle early, so
       ``s_axis_tready`` rises one edge before the stated one
     - The release timing check, in every run
     - Caught. By hand, ``core_reset`` failed at its minimum-length resets
       between fields, where ``s_axis_tready`` rose at edge 5. The sign-off
       run caught it in ``core_reset``
   * - 91, ``u_region_stats.search_full`` is never reset
     - A core reset that arrives while a search hold waits leaves the hold
       set. The statistics unit finishes that write-back after the release,
       and only then is the core between fields, so ``s_axis_tready`` rises
       late
     - The six resets of 16 cycles that ``core_reset`` places inside the wait,
       timed to the edge
     - Caught. By hand, ``core_reset`` failed at all six, where
       ``s_axis_tready`` rose at edge 8 or 10. The sign-off run caught it in
       ``core_reset``
   * - 109, ``!line_zero`` stuck at 1 in ``u_mcd.segment_done``
     - None found at the ports. The mutant scores line 0 against stale lines
       of the line store and writes those sums to words 6 and 7 of the region
       row that the search last saw. A field abandoned in the cycle in which
       such a write-back starts its read leaves the statistics unit busy one
       cycle longer. Neither reaches a port (see below)
     - None
     - Survives, and is proved to reach no port. The sign-off run passed all
       ten runs on it, and the split proof below proves both sides

Mutant 109 at the ports
~~~~~~~~~~~~~~~~~~~~~~~

The longer busy flag falls inside the drain of the abandoned field. The
abandonment puts the stream unit into its drain state for 12 cycles, and the
unit reads the flag only when it is to stay idle. The statistics clock runs
through the drain in both designs, so the extra cycle changes no register
that a port depends on.

The stale words are replaced before anything reads them. The statistics are
read out only after a complete field, and an abandoned field gives no
read-out and no map. Every region row has a first line that is scored,
because ``HEIGHT`` is at least 2, so RH is at least 2 and lines 0, RH, 2 RH
and 3 RH all lie below H - 1. That line covers all eight columns of the row
and writes its sums instead of adding them. A core reset keeps the memory,
and the next complete field rewrites every word in the same way.

The extra write-backs cost no other write-back. On line 0 the comb
write-backs are first-line jobs of 6 cycles and the mutant's search jobs take
2 or 4, while handoffs of each kind come at least 16 cycles apart. The
mutant's last job of line 0 ends before the first handoff of line 1. The
search unit's capture registers and the statistics unit's read data leave
the blocks, but the cadence matcher takes them only with ``stats_valid``.

Proof of mutant 109
~~~~~~~~~~~~~~~~~~~

A first proof put the stream unit and both copies of the search and
statistics units into one miter. Compared in every cycle, the busy flag gave
the counterexample of the abandoned field above. Compared only while idle,
ABC's PDR engine reached frame 108 in 20 minutes with no result. That miter
was replaced by the split below.

``formal/run.sh`` derives mutant 109 from the RTL and runs the proof in two
miters through SymbiYosys, followed in each miter by the cover tasks that
show its assumptions to leave the mutant's effect reachable. Run it with
``make formal``, or run chosen tasks with ``PROVE_TASKS="rule7 units"
PROVE_SECONDS=1800 bash formal/run.sh FOLDER``. Each task runs in its own
folder with a limit of ``PROVE_SECONDS``, 30 minutes unless you set it. A
task that ends without PASS fails the run, whether it found a
counterexample, left its proof undecided or did not reach its cover. Every
register starts
from zero, the clock gates are modelled, and the core clock changes at every
solver step.

The search miter feeds one stream unit to two copies of the search unit, one
with the mutant. The busy flag, the line store outputs and ``map_done`` are
free inputs, and the applied configuration can load any geometry that the
register file holds, only between fields and while the crossing holds the
stream off. Its fourteen event rules bound the stream and segment signals that
the statistics miter takes as given, for one tracked region held constant.

Rules 5, 7, 8, 10, 11 and 13 are proved by k-induction over 20 solver steps
together with the bounds in ``formal/line_zero_bounds.sv``. The bounds tie
the pixel position to the stream state and phase, the line, row and region
counters to the geometry, and the mutant's region counters to the pixel
position. They also give the spacing of segments in the minimum tree, the
empty pipelines between fields, and how far the field has passed the tracked
region's first line. Each task asserts every bound beside its rule, so the
induction proves the bounds and assumes none of them. These tasks start from
a core reset, because the zero state of the proof holds the illegal geometry
W = 0 and H = 0. Registers come up in no defined state, so you must reset the
core before you use it, and the proof takes that as given. The tasks also
take the search results ``lemma``, ``clean`` and ``tags`` as proved.

Rule 8 as first written did not hold. A field that follows a complete field
takes its first beat in the cycle of its start, while the front end of the
field before still counts as done, so the rule failed at the first beat of
every such field. PDR could not reach that counterexample, which lies one
whole field deep, and a simulation of the search miter shows it at the first
beat of the second field. Rule 8 now lets the start beat through.

The statistics miter drives two copies of the statistics unit from free
stream and segment signals, registered on ``core_clk`` as in the design and
bounded by those rules. The mutant's copy receives every segment of the
design with its tags and sums, and segments of its own with free values.
The memory model keeps one word at a free constant address, the same in
both copies, and gives free data for every other read. The checks are the
busy flag while the stream unit is to stay idle, the read-out valid flag and
index, and the read-out data of the tracked word. The ``units`` task proves
by k-induction that each copy keeps its job counters in range, and the other
statistics tasks take that as given.

Earlier forms of the statistics miter, with fewer rules, gave
counterexamples that were traced to orders of events that the stream unit
does not produce, and the rules were tightened after each. With the ten
rules, bounded model checking of the miter gave four more within 37 cycles.
In each, a 12-cycle comb job of a later line ran during line 0 beside a
search job of the mutant, so the mutant's copy finished its jobs later and
started its read-out later. The comb job came from a comb count in the cycle
of a field's start, from a beat before the first start, from a start in the
same cycle as an abandonment, or from a comb count of line 1 in the cycle of
the mutant's last segment. Rule 10, rule 11 and the stronger rule 4 exclude
these orders of events, and each is proved for the design's stream and
search units. With them, bounded model checking found no counterexample
within 49 cycles before its 40-minute limit, and ABC's PDR ran 40 to 60
minutes on each of the three statistics checks without proving one.

The statistics checks are now proved by k-induction over 40 solver steps.
Each task asserts a relation between the two copies beside its check, so
the induction proves the relation and assumes none of it. The relation rests
on a window of 12 cycles after each handoff of the mutant's own segments.
Outside it, both copies hold the same jobs. The read-out state, the comb
pipeline and the comb hold's region always agree, and the comb pipeline
follows the stream's beats of the last two cycles. The design's copy starts
each comb job at most 4 cycles and each search job at most 11 cycles after
its handoff. In line 0 it serves only first-line comb jobs, each in the
cycle after its handoff. There the mutant's copy finishes each of its own
search jobs within 10 cycles of the handoff and runs each comb job at most
4 cycles late. A read-out starts only after a front end that left no work.

The data tasks add the sums, the holds and the tracked word. Each copy
records its first write of the tracked word in the field that comes from a
result of the design, and the mutant's own results do not count. Before the
read-out, each copy has made that write or still has the job for it. Once
both copies have made it, the tracked words agree unless a job of the
tracked region is still due, and while the copies run in step the reads of
the tracked word agree as well.

The induction needed two facts that the rules did not give, and rules 12 and
13 state them. Rule 12 keeps beats, segments and starts out of every cycle
in which the stream unit is to stay idle. Without it, a comb count could
wait in the statistics unit's pipeline while its clock was off. Rule 13 asks
that a front end ends with no beat or segment in its cycle, and only after
the design has handed off the tracked region's first-line search result in
the field. Without it, a search word that an abandoned field left different
in the two copies could reach the read-out of a later field. The search
miter proves rule 12 by PDR and rule 13 by k-induction with the bounds,
which now take their record of that handoff from the rules. Whether the
weaker rules allowed a counterexample of the statistics miter was not
checked.

The assumptions could be strong enough to leave nothing of interest, and
then every check would pass. The cover tasks show that they leave the
mutant's effect reachable. The script runs three of them after the proofs,
and a cover that is not reached fails the run. Each reads the same files
with the same defines as a proof task and adds only a cover statement, so it
runs under that task's assumptions. Each also sets ``cover_assert on``, so
the solver checks that task's assertions along the cover trace, and a trace
that breaks one fails the task. SBY removes the assertions from a cover task
without that option, and the first runs of the covers lacked it (SR-13).

* The search miter's ``cover`` task takes the defines of the rule tasks
  that start from the core reset, without the choice of one rule, so it
  asserts all fourteen rules and the bounds along its trace. It covers a
  handoff of one of the mutant's own line 0 segments, and reached one at
  step 76.
* The search miter's ``cover_field`` task, with the same defines, covers the
  end of a field's front end after such a handoff and after the design's
  first-line handoff of the tracked region. It has not been reached, and the
  script runs it only if you name it in ``PROVE_TASKS``. The shortest field
  has 8 lines of 128 pixels, and its front end takes at least 1133 cycles
  from the first beat, more than 2266 solver steps. The task therefore checks
  the cover only in steps 2320 to 2339. Building the solver's problem up to
  step 2320 took 13 minutes, and the check of that step had no result after
  17 minutes more.
* The ``witness`` step shows the same cover reachable by simulation. The
  stimulus module (``formal/line_zero_field_drive.sv``) holds the core reset
  for four cycles, loads the smallest geometry (W = 1, H = 2) while the
  stream unit is between fields, and sends one field of scrambled beats,
  each held until the stream unit takes it, with scrambled line store
  outputs. ``formal/field_witness.py`` has SBY prepare the ``cover_field``
  model, simulates the stimulus around the miter in Yosys, writes the
  miter's inputs at every solver step as a witness trace, and replays the
  trace with Yosys ``sim`` on that model. The step passes only if the cover
  is reached and every assumption and assertion of the task holds at each
  step. It reached the cover at step 2300 of 2501. With
  ``FIELD_WITNESS_FAULT=noreset`` the witness leaves out the core reset and
  breaks the reset assumption and one of the bounds from step 0, and with
  ``FIELD_WITNESS_FAULT=short`` it ends at step 2000 before the cover, and
  both fail. The witness is one
  field of one geometry, so it shows the assumptions consistent with a
  complete field, not every field.
* The statistics miter's ``cover_search`` and ``cover_comb`` tasks take the
  defines of ``search`` and ``comb``. Each reaches a read-out of the tracked
  word in both copies, in a field in which the mutant's copy has taken a
  segment of its own and both copies have since written the tracked word
  from a result of the design. A first run with a depth of 100 steps
  reached them at steps 66 and 54, so the depths are now 67 and 55.

You can check that the proof sees a mutant that does reach a port. With
``PROVE_MUTANT=observable``, ``formal/run.sh`` derives a mutant that drops
the segments of line 1 where mutant 109 adds those of line 0. Line 1 gives
the first-line search results of the first region row, so the mutant's
statistics unit never writes those search words afresh. They keep the sums
of the field before, with those of line 0 and the later lines added, and
their read-out no longer follows line 1. In this mode the script runs the
``clean`` task and the ``bench`` step unless you name others. It passes
only if each proof task ends in FAIL with a counterexample and the ``bench``
step passes.

The ``bench`` step (``formal/observable_bench.py``) shows that the mutant
reaches a port of the block. It builds the top-level bench with Verilator
twice, on the RTL as it stands and with the search unit replaced by the
derived mutant, with the kit's SRAM models and a two-state model of the
clock gate written from the typical Liberty as the idle power check writes
them, and runs every bench run of ``design.json`` on both. It passes when
every run passes on the RTL and at least one fails on the mutant. Given the
search unit of the RTL itself as the mutant, no run fails and the step
fails, as it did when run so.

``PROVE_MUTANT=observable PROVE_SECONDS=600 bash formal/run.sh FOLDER``
gave that result. In 26 seconds ABC's PDR found in ``clean`` a
counterexample of 346 steps, in which the design captures the first segment
of line 1 and the mutant does not. In a clean clone of b536db0 the same
command also ran the ``bench`` step: all ten bench runs passed on the RTL,
and all ten failed on the mutant, each first at beat 0 of the first weave
map, the entry of region 0 in the first region row, whose ``ms`` field
differed. The step took 41 s, and with the search unit of the RTL given as
the mutant it failed (``runs/formal/observable_b536db0.txt``).

The table gives the times of one run of ``make formal`` with the 25 tasks
and the witness that ``formal/run.sh`` runs unless you name others, in a
clean clone of the repository. They ran one after another in 29 minutes on a
machine shared with other jobs, and the observable mutant's ``clean`` task
then failed as expected after 36 seconds, with a counterexample of 354
steps.

.. list-table::
   :header-rows: 1

   * - Task
     - Shows
     - Engine
     - Result
   * - search ``lemma``
     - After the mutant's line 0 segments, the design's next segment is the
       first of line 1, which restarts both region counts
     - ABC PDR
     - PASS, 6 s
   * - search ``clean``
     - The mutant captures with every capture of the design, and never alone
       while a segment of the design is in the minimum tree
     - ABC PDR
     - PASS, 5 s
   * - search ``tags``
     - The mutant gives every segment of the design with the same region,
       region end and first-line tags (taking ``lemma`` and ``clean``)
     - k-induction, depth 4, Yices
     - PASS, 4 s
   * - search ``data``
     - It gives them with the same minimum and zero-offset sums (taking
       ``clean``)
     - k-induction, depth 6, Yices
     - PASS, 307 s
   * - search ``rule0`` to ``rule4``, ``rule6``, ``rule9`` and ``rule12``
     - The handoff spacing of each stream, the mutant's segments in line 0
       and ending at least 9 cycles before line 1's first results and never
       with them, the idle stream after an abandonment or the last beat, and
       nothing after an idle cycle or in it (taking ``lemma``, ``clean`` and
       ``tags``)
     - ABC PDR
     - PASS, 4 s to 130 s each
   * - search ``rule5``
     - The mutant's segments of line 0 end with a region end
     - k-induction, depth 20, Yices, with the bounds
     - PASS, 86 s
   * - search ``rule7``
     - The front end ends after line 0, at least 5 cycles after its last beat
       or segment, with the tracked region written afresh
     - k-induction, depth 20, Yices, with the bounds
     - PASS, 54 s
   * - search ``rule8``
     - Nothing but the start beat comes between the end of a front end and
       the next start
     - k-induction, depth 20, Yices, with the bounds
     - PASS, 65 s
   * - search ``rule10`` and ``rule11``
     - A start comes with its first beat alone, on a first line and at no region
       end. Beats come only in an open field, and a start only once
       the field before is closed, two cycles after the last beat and 10
       cycles after an abandonment
     - k-induction, depth 20, Yices, with the bounds
     - PASS, 47 s and 48 s
   * - search ``rule13``
     - The front end ends in a cycle with no beat or segment, after the
       tracked region's first-line search result of the field
     - k-induction, depth 20, Yices, with the bounds
     - PASS, 52 s
   * - statistics ``units``
     - Each copy keeps its pair and step counters in range, and reads out
       only in a field that is still active
     - k-induction, depth 24, Yices
     - PASS, 3 s
   * - statistics ``control``
     - Busy flag while idle, read-out valid flag and index, with the
       relation of the two copies
     - k-induction, depth 40, Yices
     - PASS, 24 s
   * - statistics ``search`` and ``comb``
     - Read-out data of a tracked word 6 or 7, and of a tracked word 0 to 5,
       with the relation and the tracked word's records
     - k-induction, depth 40, Yices
     - PASS, 267 s and 281 s
   * - search ``cover``
     - A handoff of one of the mutant's own line 0 segments, with the rules
       and the bounds asserted
     - cover, depth 120, Yices
     - PASS, reached at step 76, 83 s
   * - statistics ``cover_search`` and ``cover_comb``
     - Both copies read out a tracked word 6 or 7, and a tracked word 0 to 5,
       after both wrote it afresh, in a field in which the mutant's copy took
       a segment of its own
     - cover, depth 67 and 55, Yices
     - PASS, reached at steps 66 and 54, 49 s and 40 s
   * - search ``witness``
     - The end of a field's front end after a handoff of the mutant's own
       line 0 segments and the design's first-line handoff of the tracked
       region, with the rules and the bounds asserted
     - Yosys ``sim`` replay of a simulated field on the ``cover_field`` model
     - PASS, reached at step 2300, 32 s

Both sides are proved. The mutant's search unit gives the statistics unit
every segment of the design unchanged and adds only its own line 0
segments, the design's stream and search units keep all fourteen rules, and
under those rules the statistics unit fed by the mutant gives the same busy
flag while the stream unit is idle and the same read-out as the design's.
The covers show that those assumptions still allow the mutant's own
segments, a complete field after them in the search miter (by the witness)
and, in the statistics miter, read-outs that follow them, and the
observable mutant shows that the search miter's checks fail on a mutant
that changes the segments that the statistics unit receives, and that the
top-level bench sees at the weave map. Mutant 109 therefore reaches no
port, given the core reset that the proof takes as given, and no test can
catch it.
