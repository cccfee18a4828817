Verification
============

The testbench ``tb/ifs_tb.sv`` was written from the specification and the
interface manual. It replays scripts that ``tests/gen_cases.py`` writes into
``tests/cases/`` from the reference model ``model/ifs_model.py``, drives every
stream with random gaps, and compares every result word bit-exactly and in
order with the model's.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - contents
   * - ``test=workload``
     - back-to-back 16x16 jobs on alternate windows with fills in the
       background, ``FIGURE block16_cycles``, then idle and full-load windows
   * - ``test=random +seed=1``, ``+seed=2``
     - random sizes, vectors and phases, vectors at the window's edges, error
       jobs of each code
   * - ``test=reuse``
     - same-window and same-buffer reuse after a last-use job, mixed sizes with
       cycles per block checked against the schedule
   * - ``test=backpressure``
     - result back-pressure held long
   * - ``test=ring``
     - rate tables loaded right after reset with gating on, read back in full,
       rate writes while jobs run and racing the selection cycle, busy and
       back-to-back frames, frames for other nodes, gating control written in
       mid-job, registers after both resets
   * - ``test=fills``
     - fills overlapping reads of the other buffer, malformed fills, the stale
       rest of a fill after ``rst_n`` alone
   * - ``test=resets +seed=1``, ``+seed=2``
     - each reset alone in mid-traffic with valid held on every stream, an
       access in the first cycle after each reset, both resets at their minimum
       lengths from random states
   * - ``test=resets_ring``
     - ring resets in each cycle of a ring transfer
   * - ``test=edges``
     - the extremes jobs, then the window-edge jobs (see Window edge). The
       extremes jobs are the largest and smallest filter sums of every
       horizontal and vertical phase that the case images reach, uniform 0 and
       255 windows at every phase, sums beside the clip edges with source
       pixels 0 and 255, and window rows 0 and 78. ``tests/gen_edges.py``
       writes the run from the builders of ``tests/gen_extremes.py`` and
       ``tests/gen_window_edge.py``, whose own cases ``extremes`` and
       ``window_edge`` are kept and can still be run alone
   * - ``test=handover``
     - a job whose front end starts in the cycle after the last segment of the
       job before, and a window refilled after both windows were idle
       (``tests/gen_handover.py``)

The RTL carries assertions for the nine-cycle vertical latency, for reads of
incomplete transpose-buffer rows, for one access a cycle on each single-port
SRAM and for the decision unit's job order.

``tests/reset_xcheck/run.sh`` is a four-state Icarus run of the RTL from X, with
the enable registers beside the clock gates started at 0, that fails if a
control output or a collected register is unknown after the resets. Its
``--self-test`` shows it failing on a copy whose gates stay closed in reset.

Internal rules
--------------

The sign-off bench sees only the ports of ``ifs``, so the clock-gate closing
rules, the rule on totals, the duplicated registers and the configuration
address are checked by ``tests/internal_checks/run.sh`` (``make
test-internal``). It builds the same testbench in Verilator with two checkers
bound into it, against the project's own model of the ICGx2 cell (a latch and an
AND gate), and runs every run of the table above. The first checker,
``ifs_internal_checks``, reads the ``ENA`` and ``SE`` pins of the cell in each
clock-gate wrapper, ``ref_rd_valid``, ``tb_ren``, the gating control register
and the decision unit's ``total_valid`` and ``res_push`` by hierarchical
reference. ``ref_rd_valid`` and ``res_push`` are kept copies (four and seven),
and a cycle counts for them only when every copy is high, so that one stuck
copy cannot hide an open gate or end a costing early. A run fails when a gate
is open at an edge after its idle limit, or when ``total_valid`` comes between
the ``total_valid`` of a job and that job's ``res_push``.

On the RTL with the duplicated registers, every run first failed with
``clk_back[1]`` open after 34 idle cycles. The gates had not changed. In all
ten runs, the state of all 16 gates, the group use and the result port were
equal at every edge on the RTL before the copies and on the RTL with them. The
checker was at fault. It replicated ``ref_rd_valid | tb_ren`` into the three
back-end bits of its use vector, and with ``ref_rd_valid`` four bits wide that
expression is four bits wide too, so the replication kept its bits 2 to 0.
``tb_ren`` reached only ``clk_back[0]`` and ``clk_tb[0]``, and the other four
gates counted the back-end passes as idle. With the reduction above, every run
passes on both RTLs with the idle limits of the specification unchanged, and
the specification's rule needed no change.

In every run on the RTL with the duplicated registers, the most idle cycles
seen before an open edge were the following, the same as on the landed RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - gate
     - most idle cycles before an open edge
     - idle limit
   * - ``clk_front``
     - 35
     - 36
   * - ``clk_back[0..2]``, ``clk_tb[0..2]``
     - 33
     - 34
   * - ``clk_decision``
     - 34
     - 35
   * - ``clk_ref[0..3]``, ``clk_src[0..1]``
     - 6
     - 7
   * - ``clk_cfg``
     - 3 (``test=resets_ring``, a write held through ``rst``), 0 elsewhere
     - 6
   * - ``clk_fill``
     - 1
     - 2

Every job took 42 cycles from ``total_valid`` to ``res_push``, and the totals of
two jobs were at least 128 cycles apart. In the testbench more ring bytes follow
every write before it has crossed, so ``clk_cfg`` opened with idle cycles before
it only once, for a write held through ``rst``.

Duplicated registers
^^^^^^^^^^^^^^^^^^^^

The second checker, ``ifs_copy_checks``, compares the copies of every group in
the specification's copy table at every ``clk`` edge of every run. Each copy
must equal copy 0 of its group, or the original register where one is kept:
``tb_ren`` for ``tap_valid``, ``be_tap`` for ``tap_index`` and ``ref_group[0]``
for ``ref_odd``. Groups are counted per instance, so the nine engines and
SATD units give 110 groups at ``VERT_TAPS`` 4 (182 up to release 1.0, whose
lanes kept 24 copy groups of window bits each; the lanes now hold Booth
digits without copies). The aligner's
``pair_offset`` is one group per shift stage and the decision unit's
``operand_digit`` one group per bit pair. The sequencer's ``back_coef`` bits 8:4
have a single copy each and form no group.

The comparison is four-state and starts at the first edge, without waiting for
reset. This holds for copies without reset only because the Verilator build
starts every register at 0, and a run with random initial values
(``+verilator+rand+reset+2``) would fail those groups at once. A copy that
loads one cycle late, stays stuck or takes another enable differs from copy 0
at the edge after copy 0 changes, so the latency assertion on ``read_first[0]``
and ``accum_done[0]`` is now backed by the same comparison for every copy.

Every signal that the checker reads is first compared by ``$bits`` against the
count and width of the copy table at ``VERT_TAPS`` 4, and a mismatch fails the
run. A vector that grows would otherwise be cut or padded to the comparison's
width and leave copies unchecked. The first run failed every case with
``u_decision read_slot reads 5 bits, expected 4 copies of 1``. The RTL has one
copy of ``read_slot`` for each of the five fields of the job entry, and the
table had 4, so the table now gives 5.

``cfg_addr`` loads ``hold_addr``, a ``ring_clk`` register, without a
synchronizer. It is safe because ``hold_addr`` does not change while the
crossing is open, and ``cfg_addr`` loads only in the capture cycle, in which the
ring node's ``state`` is idle, the synchronized request is high and ``rst`` is
low. The checker computes that cycle from ``state`` copy 0, ``request_clk`` and
``rst``, and fails the run when any copy of ``cfg_addr`` changes at an edge that
does not end a capture cycle.

In the run of ``make test-internal`` on the RTL with the duplicated registers,
every group was equal at every edge and every change of ``cfg_addr`` followed a
capture cycle. The checker also counts the edges at which copy 0 of each group
changed, and every group changed in at least one run.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - run
     - edges
     - ``cfg_addr`` changes
     - groups whose copy 0 never changed
   * - ``test=workload``
     - 15,914
     - 12
     - ``spare_valid``
   * - ``test=random +seed=1``
     - 26,676
     - 24
     - none
   * - ``test=random +seed=2``
     - 26,599
     - 24
     - none
   * - ``test=reuse``
     - 14,728
     - 0
     - ``operand_digit`` (both), ``spare_valid``, ``cfg_addr``, ``cfg_wdata``,
       ring node ``state``
   * - ``test=backpressure``
     - 20,454
     - 2
     - ``operand_digit`` (both), ``cfg_wdata``
   * - ``test=ring``
     - 126,922
     - 586
     - ``spare_valid``
   * - ``test=fills``
     - 17,901
     - 1
     - ``operand_digit`` (both), ``spare_valid``, ``cfg_wdata``
   * - ``test=resets +seed=1``
     - 35,224
     - 39
     - none
   * - ``test=resets +seed=2``
     - 35,448
     - 39
     - none
   * - ``test=resets_ring``
     - 23,896
     - 57
     - ``read_window``, ``request_window``, source ``read_buffer``,
       ``spare_valid``

The comparison covers the runs of the bench and nothing more. It is not an
equivalence proof of the copies against the RTL before them, and no formal run
was made. The checker adds about half a minute to ``make test-internal`` (57 s
against 24 s for the ten runs).

Self-test
^^^^^^^^^

The ``--self-test`` makes nine copies of the RTL and requires each to fail with
its own message. Four carry the power-only survivors below as edits of the
source. One holds ``clk_back[2]`` open one edge longer than the rest of its
group, the least change that breaks its limit on a gate other than
``clk_back[0]``. One repeats every ``total_valid`` eight cycles later with
``busy`` held at 0, because the decision unit's own assertion reads ``busy``
and would otherwise fire first. One registers ``read_first[4]`` one cycle late,
the example of a late copy in the design review, one carries the address
survivor below, and one adds a copy to a group beyond the checker's table.
Each failed in ``test=workload``:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - bad copy
     - failure
   * - ``test_enable`` of ``u_gate_decision`` tied to ``~scan_mode``
     - ``clk_decision`` open at an edge after 35 idle cycles
   * - bit 4 of ``back_hold`` set at every count down
     - ``clk_back[0]`` open at an edge after 34 idle cycles
   * - ``ref_busy[1]`` inverted in ``gate_ref[2]`` and ``gate_ref[3]``
     - ``clk_ref[2]`` open at an edge after 7 idle cycles
   * - ``gate_back`` registered once more for ``clk_back[2]`` and added to
       its enable
     - ``clk_back[2]`` open at an edge after 34 idle cycles
   * - ``front_hold`` never counted down
     - ``clk_front`` open at an edge after 36 idle cycles
   * - totals repeated, ``busy`` held at 0
     - totals arrived 8 cycles after the totals of the job still being costed
   * - ``read_first[4]`` of every engine registered once more
     - copy 4 of ``g_pair[0].u_engine read_first`` differs from copy 0
   * - the ring node's address load condition inverted
     - ``cfg_addr`` changed from ``00000000`` to ``08080808`` outside a
       capture cycle
   * - ``spare_valid`` in eight copies
     - ``u_result_queue spare_valid`` reads 8 bits, expected 7 copies of 1

The bad copy of the back-end hold counter sets bit 4 at every count down, so
the counter never reaches 0 once the back end has run, where the mutant holds
the bit from reset on.

The late ``read_first[4]`` fails the copy check at ``clk`` cycle 2,222 of
``test=workload``. The testbench without the copy checker fails the same copy at
cycle 2,785, on result 0, because these bits change every result there. That
bad copy therefore shows the check working, and the check adds cover for late
copies whose bits reach no compared result.

Datapath and stage moves
^^^^^^^^^^^^^^^^^^^^^^^^

The third checker, ``ifs_datapath_checks``, follows the logic that moved
between the filter stages after release 1.0. It compares every residual with
release 1.0's add, clip and subtraction from the same accumulator rows, every
lane sample with the filter sum of the segment and taps that the lane loaded
under the same tag, the lane's final add with a plain add, and every window
row that the reference read addresses with a copy of release 1.0's row
counter. It also counts the cases that ``test=extremes`` must reach (the sums
-2, 0, 524,286 and 524,288 beside the clip edges, every clip bin with source
pixels 0 and 255), and fails that run when one is missing. The bench's own
run list holds those jobs inside ``test=edges``, so ``make test-internal``
runs ``test=extremes`` alone as well, from ``tests/cases/extremes.hex``. Its self-test
copies (the clip edge at source - 256, a prefix level at the wrong distance,
a pixel pair 011 recoded without its digit of two, the strip row taken with
the transpose half) each fail with their own message.

Equivalence with release 1.0
----------------------------

``make test-equivalence`` (``tests/equivalence/run.sh``, about 2 minutes, and
5 minutes for its self-test) proves the moved logic equal to release 1.0's
RTL, read from commit 13d8114 with git; it fails when git or that commit is
missing. Release 1.0's copy of the sequencer first gets the window limit of
the interface manual (``+ 8'd3`` for ``+ 8'd4`` in ``head_x_end`` and
``head_y_end``, see Window edge), the one difference that the revised
sequencer is meant to have. The script fails when either line does not match
exactly once, and every other register and output is still proved equal. The
revised sequencer with release 1.0's limit fails the proof at
``head_error_q``. The engine, which now registers the source pixels beside
itself (``source_local``), is proved against release 1.0's by k-induction on a
miter of the two (``engine_miter.sv``): registers of one name start equal and
are asserted to stay equal, and the four outputs are asserted equal at every
cycle. The one assumption is on the inputs, that ``src_pixels`` at each
residual write equals its value a cycle before, which the engine's own
assertion checks in every bench run; the miter also proves that assertion.
The lane, whose window is
now held as Booth digits, is proved by k-induction (SymbiYosys) to give the
same samples from the first written window on, for every segment and tap
stream. The sequencer and reference read are proved together by k-induction
to give the same outputs at every cycle from reset, at ``VERT_TAPS`` 2, 4
and 8, with ``fe_pass`` implying ``fe_job`` and the strip row bounded during a
pass as helper assertions; the invariant that the first window row plus the
strip row equals release 1.0's row counter at every issue is not inductive
without them. The lane's first 13 edges after power-up, the wiring in
``ifs.sv`` and the modules' own assertions are outside the proofs. Its
self-test requires six broken copies to fail: the +257 constant, the folded
add's carry in, the clip flag from ``total[20]`` alone, a prefix node of the
lane, a strip-row bit dropped from the address, and bit 0 of
``source_local`` never loaded. The check runs outside
CI, since CI's checkout need not hold the history; it passed, with its
self-test, on the RTL of run r14 (commit ea60d33, whose ``rtl/`` is that of
release 1.1).

Mutants
-------

In the run of ``make signoff-bench`` on the landed RTL the bench caught 28 of
the 30 drawn mutants and 16 of the 20 in control logic, with 99.9% of lines
(970 of 971) and 99.2% of branches (499 of 503) covered. In its run on the RTL
with the duplicated registers it caught 28 of 30 and 15 of 20, with 99.9% of
lines (1,140 of 1,141) and 99.3% of branches (585 of 589). The draw follows
the text of each expression, so the new code draws the two mutants marked
below, and the front-end hold count is no longer drawn. The sign-off of run
r11, on the RTL with the one-hot kernel select, caught 28 of 30 and 15 of 20
again, with 99.8% of lines and 99.2% of branches covered. Its draw takes bit 7
of tap 5 of the smooth vertical kernel (``back_coef[124]``) in place of the tap
7 mutant, and that one survives as well. The sign-off of run r12 drew the
same mutants with the same verdicts; only the bench test named as catching
each one differs from r11's list. The mutant count runs
the sign-off bench alone, which may not reach inside ``ifs``, so the survivors
below stay survivors in it. Four of the
earlier ones break a clock-gate closing rule and fail the internal checks, one
rests on the totals rule that the internal checks assert, and one is
equivalent. Of the two drawn from the new code, the address survivor fails the
internal checks and the tap 7 survivor stays.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - reading
   * - decision gate's test enable inverted
     - ``clk_decision`` runs all the time in functional mode, and no output
       changes. The internal checks fail it.
   * - bit 15 of a horizontal sample stuck at 0
     - equivalent, because bit 15 of a written sample is always 0 (below)
   * - bit 4 of the back-end hold counter stuck at 1
     - the back-end and transpose-buffer gates never close. The internal checks
       fail it.
   * - decision ``busy`` held at 0
     - changes an output only if ``total_valid`` comes while a job is being
       costed. The internal checks assert in every run that it never does, so
       the stimulus cannot reach the difference.
   * - window 1 SRAM gate enable inverted against its hold counter
     - the window 1 gates are open whenever the window is idle. The internal
       checks fail it.
   * - front-end hold count test stuck at 0
     - ``clk_front`` never closes after the first pass. The internal checks
       fail it.
   * - bit 3 of tap 7 of the smooth vertical kernel inverted (duplicated
       registers)
     - passes every run, although a tap 7 of 8 for the smooth vertical kernel
       changes every result of ``test=workload`` (below). It stays a survivor
   * - bit 7 of tap 5 of the smooth vertical kernel inverted (one-hot kernel
       select, run r11)
     - passes every run. The register's input is 0 at every phase, as for the
       tap 7 mutant, and its reading is taken to be the same. It was not
       simulated on its own.
   * - the ring node's address load condition inverted (duplicated registers)
     - ``cfg_addr`` then loads ``hold_addr`` in every cycle but the capture, and
       ``hold_addr`` does not change while a transfer is open, so the address
       is the same whenever a write or read uses it. The internal checks fail
       it, because ``cfg_addr`` changes outside a capture cycle.

The sign-off of run r13 drew a new set after the filter stage rebalancing. It
caught 27 of 30 and 14 of 20 (``mutants_percent`` 90.0,
``control_mutants_percent`` 70.0). Two control survivors were real misses, and
``test=handover`` was added for them. With it the same draw catches 27 of 30 and
16 of 20 (90.0 and 80.0), no verdict other than those two changed, and the
run adds 2,703 ``clk`` cycles to the bench's 377,180 (0.7%). The sign-off
of run r14 (release 1.1), with the window-edge fix, the source copy and the
enable copies, drew the same set with the same verdicts: 27 of 30 and 16 of
20, with 99.8% of lines and 99.2% of branches covered. The sign-off of
run r16 (release 1.2), with the rate tables' entry selects registered in
the ring node, drew the same set again, two of them at line numbers that the
change moved (``ifs_ring_node.sv`` 262, ``ifs_decision.sv`` 370), with the
same verdicts and coverage. The sign-off of run r17 (release 1.3, the same
RTL) drew the same set with the same verdicts and coverage; the first bench
run to catch a mutant differed for eleven of them. Each survivor was
also built as an edited copy of the RTL and run in every bench run, and the
copies agree with the sign-off's verdicts except where noted.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant (run r13)
     - reading
   * - recode of a lane pixel, negative term of digit ``i`` stuck at 1
     - equivalent (below)
   * - test enable inverted at a clock gate's ``SE`` pin
     - ``test_enable`` is only ORed into the gate's enable, so the gate runs
       all the time in functional mode and no register changes. No port can
       show it. The internal checks fail it.
   * - bit 15 of a kernel 1 sample stuck at 0 at the transpose buffer
     - equivalent. The vertical engines read bits 12:0 of each sample and
       nothing else reads the buffer, and no written sample has bit 13 or
       above set (below).
   * - bit 4 of the back-end hold counter stuck at 1
     - power only, as before. ``back_hold`` reaches only ``gate_back`` and
       ``gate_tb``. The internal checks fail it.
   * - ring node address load condition inverted
     - equivalent at the ports, as before. The ring side loads ``hold_addr``
       only while the crossing is free, two ``ring_clk`` cycles before it
       raises the request, and in no run did it change while a transfer was
       open or its request was high. The internal checks fail it.
   * - bit 7 of tap 5 of the smooth vertical kernel inverted
       (``back_coef[124]``)
     - a copy of the RTL with the register's output inverted fails 10 of the
       11 earlier runs at their first smooth-pair winner (``test=workload`` at
       result 0). The sign-off mutant passes them, so, as for the tap 7
       mutant, its mutation does not reach the engines' taps in the design
       that the count simulates, and no added case can catch it.
   * - decision ``busy`` held at 0 after a costing
     - equivalent for every reachable input, as before. ``busy`` is read only
       by ``start`` and ``error_answer``. The head entry is the job being
       costed until ``finish`` pops it, so ``error_answer`` is unchanged, and
       totals come at least 128 cycles apart against a 42-cycle costing.
   * - ``seg_valid[47]`` inverted (lane 2, tap slice 3)
     - caught by ``test=handover`` (below)
   * - ``ref_busy[1]`` inverted in the window 1 SRAM gate enable
     - caught by ``test=handover`` (below)

The recode mutant sets the negative flag of a digit for the triple 111 as well.
That digit is 0, so its row becomes the all-ones product, one below the row's
bias value, and the next row (or the top row for digit 3) adds the flag's +1 at
the digit's weight, so the sum is unchanged. An exhaustive model of
the five rows of one tap, as the lane builds them, gave the same sum modulo
2^19 as ``pixel * tap`` plus the sign bias for all 256 pixels and all 512 tap
values on both the landed and the mutated recode. The same model fails
47,012 pairs with the 011 triple's digit of two removed and 71,540 with the
negative term reduced to ``triple[2] & ~triple[1]``. The carry-save tree and the
prefix add are exact modulo 2^19, so the lane's sample is unchanged and the
mutant is equivalent.

The lanes load a tap slice with the segment and hold it for the four columns
that follow. With ``seg_valid[47]`` inverted, slice 3 of lane 2 (tap 4 and bits
2:0 of tap 5 of the sharp kernel) loads in every other cycle instead, so a change
of ``front_coef`` within three cycles after a segment reaches that segment's
later columns. The coefficients change with the first pass of the next job,
which can start in the cycle after the last segment of the job before. Nine
of the earlier runs reach that timing, but the late columns lie in the bottom
window row of a job, which only the sharp vertical kernel reads (tap 7), so
only pair 8 can change, and no result of those runs changed. ``test=handover``
runs an 8x8 job won by pair 8 (window image 2, horizontal phase 1, vertical
phase 8), followed by the same block at horizontal phase 7. Its result
changes if any of columns 1 to 3 of the last row of the last strip takes the
next job's slice. The mutated copy fails at result 0.

With ``ref_busy[1]`` inverted, the window 1 gate enable is low in the first busy
cycle after the hold counter has run out, which closes the edge that writes the
first beat of a fill started from idle. A fill that starts while the window's
gate is still held (the next fill waiting for a last-use job) is not affected.
In the earlier runs that beat was lost 1 to 7 times a run, mostly in the first
fill of window 1 after a reset, and no result depended on it. Window row 0 is
read only by tap 0 of the sharp vertical kernel, so only pairs 6 to 8 can
change. ``test=handover`` fills window 1 twice back to back, waits until both windows
are idle, and refills it with window image 0 over image 6. The next job reads
window row 0 (vertical phase 8, ``y`` of 3) and its result differs if beat 0
still holds image 6. The mutated copy fails at result 4. A copy with the
inversion in ``gate_ref[3]`` alone passes, because the odd bank's first write
comes one edge later. The sign-off mutant is caught, so its enable reaches
``gate_ref[2]``.

Bit 15 of a horizontal sample
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A lane keeps its sum modulo 2^19 and writes bits 18 to 3 of it as the sample,
so the sample equals the intermediate ``I`` of the specification whenever the
sum with its rounding term lies in 0 to 2^19 - 1. Every kernel row adds up to
128. With ``P`` the sum of a row's positive taps and pixels from 0 to 255, the
sum with the rounding term ``2^14 + 4`` lies between
``(128 - P) * 255 + 16,388`` and ``P * 255 + 16,388``. The largest ``P`` of
each kernel is as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 30

   * - kernel
     - row with the largest ``P``
     - ``P``
     - range of ``I``
   * - regular
     - phase 6, (0, 2, -16, 94, 58, -12, 2, 0)
     - 156
     - 1,156 to 7,021
   * - smooth
     - phase 8, (0, -2, 14, 52, 52, 14, -2, 0)
     - 132
     - 1,921 to 6,256
   * - sharp
     - phase 8, (-4, 12, -24, 80, 80, -24, 12, -4)
     - 184
     - 263 to 7,913

The sharp row gives the extremes, ``-56 * 255 + 16,388 = 2,108`` and
``184 * 255 + 16,388 = 63,308``. Both lie inside 0 to 2^19 - 1, so the sum never
wraps, and shifted right by 3 they give 263 and 7,913. Since 7,913 is below
2^13 = 8,192, bits 13 to 15 of every sample are 0. A lane loads its taps from
the sequencer's kernel table together with each segment, and only samples of
loaded segments are written to the transpose buffers, so no other tap values
reach a written word. Holding bit 15 at 0 therefore changes no word in the
buffers and no output, and the mutant is equivalent.

Tap 7 of the smooth vertical kernel
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A pair with the smooth vertical kernel (pairs 3 to 5) is the winner in 159 of
the 336 results of the cases, and in all 20 of ``test=workload``. With tap 7 of
that kernel at 8 instead of 0, the model gives a different result word for 186
of the 336, all 20 of the workload among them. Two copies of the RTL were
simulated in the bench, one with the bit inverted at the input of
``back_coef[138]`` and one with bit 66 inverted at the ``coef`` port of the
engines of pairs 3 to 5. Both fail ``test=workload`` at result 0, on a pair 4
winner.

The sign-off mutant, repeated from its command file with ``+test=workload``,
passes. The mutation therefore does not reach the engines' taps in the design
that the mutant count simulates, and no added case can catch it. The
register's input is 0 at every phase, which may let the mutant count's reading
of the RTL fold it into its loads, but this was not traced further.

Window edge
-----------

The interface manual and the model accept a job whose footprint ends on the
last window column or row (``X + N + 3`` = 79). Release 1.0's sequencer took
the window error at ``X + N + 4 > 79`` and answered those jobs with error 3.
No run could show it. The random jobs of ``tests/gen_cases.py`` place ``X``
and ``Y`` from 3 to ``75 - N``, its edge jobs stand at those two ends, and
``test=extremes`` reaches window row 78 at most. In the case files of the
earlier runs no valid job ends beyond column or row 78, and the three jobs
that end on 79 are source errors (code 2), which take precedence. The
sequencer now tests ``X + N + 3 > 79``.

``test=window_edge`` holds 33 jobs. For each size there are two jobs ending on
column 79, two on row 79 and two on both, one on each window, and five error
jobs at ``X + N + 3`` = 80, ``Y + N + 3`` = 80, both, ``X`` = 2 and ``Y`` = 2.
Column 79 reaches a result only through tap 7 of the last output column, and
that tap is nonzero only in the sharp kernel, so the edge jobs use rate
context 1, whose regular and smooth rates (4095 at a lambda of 65,535) leave a
sharp pair toward the edge as the winner. The generator keeps a job only if the
model gives another result word with column or row 79 read as 0 and as the
column or row before it. The bench compares every result word, error code
included, with the model's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - RTL
     - ``test=window_edge``
     - first failure
   * - release 1.0 (13d8114)
     - fails
     - result 0, expected ``0000484000242008``, received ``0000000000000030``
       (error 3)
   * - release 1.0, a case of the 16x16 or of the 32x32 jobs alone
     - fails
     - result 0, ``0000000000000030`` received in both
   * - fixed sequencer, ``VERT_TAPS`` 2, 4 and 8
     - passes
     - none, 33 results checked at each size
   * - fixed, column 79 read as 0
     - fails
     - result 0, ``0000483400241a08`` received
   * - fixed, row 79 read as row 78
     - fails
     - result 2, ``020042fa00217d07`` received

The last two are copies of the fixed RTL, one with byte 15 of every word at
even-bank address ``3r + 2`` cleared on its way out of the window SRAM, the
other with the reference read addressing row 78 for row 79. Both pass
``test=workload``, both ``test=random`` runs, ``test=extremes`` and
``test=handover``, so none of those runs reads either.

The sign-off bench allows twelve runs, so these jobs run in ``test=edges``
behind the 226 extremes jobs, 259 jobs in all. Both parts are generated as in
their own cases, from the same seeds and tags, and ``tests/gen_edges.py``
fails unless every job word equals its word in ``extremes.hex`` or
``window_edge.hex`` apart from the last-use bits. Two descriptors differ there.
A fill waits while its buffer is full, and the window-edge part refills both
windows and both source buffers. The last job on each of the final two
extremes windows therefore releases its window, and the final job releases
source buffer 0 too. Without these bits the run stalls at the first
window-edge fill and ends on the watchdog.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - RTL
     - ``test=edges``
     - first failure
   * - release 1.0 (13d8114)
     - fails
     - result 226, the first window-edge job, with the words of result 0 above
   * - fixed sequencer, ``VERT_TAPS`` 4
     - passes
     - none, 259 results checked

Column 79 is byte 15 of the window word of group 4 (columns 64 to 79), which
the fill writes at even-bank address ``3r + 2``, row 79 with the last beat
(399) at address 239. The last pass of a job ending on column 79 starts at
column ``73 - 4 * SP``, inside group 4 at offset 5 (``SP`` = 1) or 1
(``SP`` = 2), so the reference read fetches that word alone and the aligner
takes bytes 5 to 15 or 1 to 15 of it. The odd bank is not read for group 4,
and its stale half of the pair lies above the segment. Row 79 is the block's
first window row ``Y - 3`` plus the last strip row ``N + 6``, within the 7-bit
sum, and its even-bank addresses are 237 to 239. No part of the reference
read, the aligner or the lanes depends on the column or row beyond these
addresses and offsets, and none needed a change.

Other sizes
-----------

``make bench-sizes`` runs the testbench at ``VERT_TAPS`` 2, 4 and 8 in Verilator
with the sign-off bench's options, and with the clock gate cell modelled from
Liberty by ``tests/scan_shift/cell_models.py``. The size reaches the bench
through the define ``IFS_VERT_TAPS``. Without the define the bench instantiates
``ifs`` at its default of 4, so the sign-off bench is unchanged. At each size
the target runs ``test=workload`` and ``test=random`` with seeds 1 and 2, prints
every verdict with ``block16_cycles``, and fails after the last run if any run
failed. It is not part of ``make ci``. The figures below come from its run on
the landed RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 14 42

   * - size
     - run
     - verdict
     - block16_cycles
     - first failure
   * - 2
     - ``test=workload``
     - fail
     - 1,024
     - above the limit of 600
   * - 2
     - ``test=random +seed=1``, ``+seed=2``
     - pass
     -
     -
   * - 4
     - ``test=workload``
     - pass
     - 512
     -
   * - 4
     - ``test=random +seed=1``, ``+seed=2``
     - pass
     -
     -
   * - 8
     - ``test=workload``
     - fail
     - 401
     - 6,015 cycles for results 4 to 19, below the schedule bound of 7,650
   * - 8
     - ``test=random +seed=1``, ``+seed=2``
     - pass
     -
     -

At ``VERT_TAPS`` 2 the workload takes 1,024 cycles a 16x16 block, the back-end
figure of the specification's schedule table, and misses the 600-cycle target.
This run stays a failure.

At ``VERT_TAPS`` 8 the workload gives 401 cycles a block and not the 256 of
the schedule table. Every job in ``test=workload`` is the last use of its
window, so the next job on that window waits for a 400-beat window fill, and at
this size the fills set the rate. The reference fill port accepted a beat in
5,645 of those 6,015 cycles, counted by a wrapper around the bench that is not
kept (5,383 of 7,680 at ``VERT_TAPS`` 4). The run fails because the case
carries the schedule bounds of ``VERT_TAPS`` 4. No run here shows the 256
cycles of ``VERT_TAPS`` 8.

Both failing runs stop at the cycle check. All 20 results had been compared by
then, but the idle window and the end-of-case counts are not reached. The
random runs compare all 50 results at every size and take 45,443 and 45,585
clock cycles at ``VERT_TAPS`` 2, 26,675 and 26,597 at 4, and 17,651 and 17,513
at 8. At ``VERT_TAPS`` 4 the define gives the same output as the default bench,
line for line. A build at the unsupported size 3 fails all three runs on their
first result, which shows that the size reaches the design.

The other seven bench runs, gate-level simulation, mutants and coverage were
not run at ``VERT_TAPS`` 2 or 8.

Gate level and layout
---------------------

The sign-off command runs the testbench on the synthesized and the final
netlist. The project adds the checks below, which ``make signoff`` runs on the
final layout, each with a self-test on a broken input.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - check
     - what it does
     - self-test
   * - ``make scan-shift``
     - traces every chain in the netlist from ``scan_in`` to ``scan_out``,
       checks the chain rules, and shifts a random pattern through all 32
       chains in Icarus at 5 ns on cell models generated from Liberty
     - two scan inputs of one chain swapped, and one clock gate's test enable
       tied low
   * - ``make idle-power``
     - runs the workload on the netlist in Verilator, cuts the dump into the
       full-load and idle windows that the testbench prints, and compares
       their standard-cell power at TT with the SPEF in OpenSTA
     - the full-load window given as the idle one
   * - ``make check-clock-slew``
     - slew at every pin of the clock network, found from the timing graph,
       against the SDC's clock-path limit at SS, TT and FF in both modes
     - every clock buffer swapped for the weakest buffer
   * - ``make check-stage-slack``
     - worst setup slack at SS of each register stage of the filter paths
       (see the specification's stage table), and their spread
     - a tight bound on one stage, and one stage's registers renamed
   * - ``make check-fanout``
     - loads of every register, counted through buffers and inverters
     - 40 extra loads on one register
   * - ``make check-final-floorplan``
     - utilization and outline at the floorplan, pin sides, SLVT share and
       scan chains on the final DEF
     - a taller core, a wider die, a pin on the wrong edge, every cell SLVT,
       an SRAM turned by 90 degrees

The scan shift is simulated without delays, so hold on the scan links rests on
static timing in shift mode. The fanout check counts every register, control
registers such as valids and selects included, and the scan input of the next
flip-flop in the chain.

The clock schedule of release 1.4 clocks the lane ``digits`` registers
46.6 ps early and ``res_row`` and ``pair_offset`` 41.5 and 46.7 ps late at
SS at run r18's tree stage, each group below its own leaf buffers or gate
copies on the same enable. The
gate-level runs are without delays, so they check that the copies gate the
same registers as the gates before them, not the skew. ``test=resets``
(seeds 1 and 2) asserts ``rst_n`` and ``ring_rst_n`` each alone in
mid-traffic with valid held on every stream, so a reset arrives while those
registers hold a strip in flight, and every result after it is compared
with the model. The timing of the resets and of every path between a
scheduled and an unscheduled register, scan hops in shift mode included,
rests on the sign-off command's setup and hold in both modes, as for any
other path. The tree stage checks every clock gate's enable at SS
(``flow/gate_enable.tcl``, 50 ps), and ``make test-gate-enable`` shows it
failing on the built tree when asked for 5000 ps.

In release 1.5 (run r19) the schedule's groups sit at -46.7, +41.7 and
+45.8 ps at the tree stage, the scan chains run each gate's and group's
registers together, and 18 ungated port registers clock from leaves of
their own higher up the tree. The chains' order changed, not their
members: ``make scan-shift`` traces every chain from its port on the final
netlist and shifts a pattern through it, and it passed on r19. The gate
copies and the moved leaves change no logic; equivalence and the bench on
the final netlist passed in r19's sign-off. ``test=resets`` phase 3
asserts ``rst_n`` in the middle of both fills, which are refilled from
beat 0, and phase 4 asserts ``ring_rst_n`` after a window fill was issued.
The build's repeatability is not a check of this page: the trial script
``flow/trials/compare_builds.sh`` compares two builds, and it fails on two
builds that part (clones ``rep/x`` and ``rep/yy`` in
runs/r19t_trials_vt4.rst, which parted at global placement).
