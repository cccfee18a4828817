Design review
=============

The plan was reviewed against the requirements before design work, and again
later, by working concrete cases through it. Each finding below had a failing
case, and each has a fix in the design and a test or run that covers it. Bench
runs are named by their plusargs (``test=NAME``), and physical runs by their
record in ``runs/``.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Job n names window 0 with its last-use bit and job n+1 names window 0
       again, expecting a refill. Once job n's front end is done, window 0 still
       reads as filled and job n+1 filters the old window. Source buffers alike.
     - Buffer states empty, filling, full and retiring. A last-use job makes
       its buffer retiring, a window empties when that job's front end has read
       its last segment, a source buffer when its back end has read its last
       row. Fills only into empty buffers.
     - ``test=reuse``; ``test=workload`` for alternating windows
   * - R2
     - high
     - Rate tables loaded over the ring right after reset, while no job runs,
       get no clock edge behind a closed decision gate, yet the acknowledge
       returns and the first job uses the reset rates.
     - Rate tables and the gating control have their own gate, opened by the
       synchronized ring write, and the acknowledge returns only after the write
       edge.
     - ``test=ring``
   * - R3
     - high
     - The enable registers beside the gates reset to 0 on the first edge, so
       gated groups never see an edge with reset high and leave reset in their
       power-up state. Icarus hides it, since an X enable makes an edge.
     - Every gate is held open while its domain's synchronized reset is high.
       The reset minimums are derived from the synchronizer and gate depths.
     - ``test=resets``; four-state reset simulation; gate-level runs from
       random starts
   * - R4
     - high
     - A 256x128 SRAM has one clock pin and two clients. With its gate following
       the fill, the front end reads a window while the fill gate is closed.
     - Each reference and source SRAM has its own gate, opened by its fill or
       its reader; each transpose buffer by its writer or reader.
     - ``test=fills``
   * - R5
     - medium
     - rst_n falls during a job transfer. job_ready is still 1 from its
       register, the sender sees the transfer complete, and the same edge's
       synchronous reset clears the queue, so the descriptor is lost.
     - Every ready and valid output is its register ANDed with the inverted
       synchronized reset, and a domain is in reset from the first cycle its
       synchronized reset is high.
     - ``test=resets``
   * - R6
     - medium
     - Ring frames come faster than the crossing to ``clk``, and during a
       ``clk`` reset no acknowledge comes, so writes are lost silently. A byte
       in the first cycle after ring_rst_n rises is sampled in reset.
     - Frames carry a status set by the addressed node (accepted or busy) and
       busy frames are resent. Reads are a request and a later collect. A node
       ignores ring_in after its reset until valid has been low once.
     - ``test=ring``; ``test=resets``
   * - R7
     - medium
     - Turned 90 degrees along the north and south edges, two 256x128 SRAMs make
       a 168 um row, and their M4 pins face along M4 with the obstruction behind
       them, so they cannot be reached.
     - The SRAMs keep R0 or MY and stand in a row of three pairs along the
       south edge, pin edges facing shared channels. The outline is computed
       with the channels.
     - floorplan and placement runs in ``runs/``; the floorplan check in CI
   * - R8
     - medium
     - In func mode scan_out has no output delay, the resets have no bound,
       and in shift mode the ring ports have no constraint, so endpoints are
       unconstrained.
     - Every port is constrained in both modes. The resets have a maximum delay
       of one ``clk`` period with no hold check.
     - ``signoff --early`` in both modes and the placement check in CI
   * - R9
     - medium
     - An 8x8 job followed by a 32x32 job leaves the back end idle about 97
       cycles while it waits for the whole first strip.
     - The back end starts a strip once its first eight rows are written, and
       reads a row only after all four samples are in.
     - ``test=reuse`` (mixed sizes, cycles checked); the transpose buffer
       assertion

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A ring write to a rate entry lands while a decision forms its nine costs
       over several cycles, so the chosen pair fits neither the old nor the new
       table.
     - The decision unit registers the job's six rates in the same cycle as its
       nine totals (the selection cycle), and the interface manual states that
       a write applied before that cycle applies to the job and a later one does
       not.
     - ``test=ring`` (25 races around the selection cycle, each result equal to
       the old or the new table's, both seen)
   * - S2
     - high
     - After ``rst_n`` alone in mid-fill, a fetch unit that was not reset sends
       the rest of the old fill, whose last beat would make the window full
       after 200 beats, with shifted and stale rows.
     - A fill makes its buffer full only if its last beat is beat 400 (256 for a
       source buffer), and otherwise returns it to empty with the fill error
       bit set. The fetch unit restarts any interrupted fill from beat 0.
     - ``test=fills`` (stale rest of a window fill and of a source fill)
   * - S3
     - medium
     - The ring's gating controls have no defined effect. Read as switching a
       group off, a write in mid-job stops the sharp group and a wrong pair wins.
     - Each gating control bit forces its clocks on and is ORed with the
       sequencer's enable, so no ring write can stop a clock that a job needs.
     - ``test=ring`` (every bit pattern written in mid-job, results checked)
   * - S4
     - medium
     - At power-up the ``clk`` domain leaves reset long before the ring domain,
       sees a ring request flip-flop that powered up at 1 and writes a random
       value into a rate entry.
     - The ``clk`` side synchronizes ``ring_rst_n`` too and holds its half of the
       crossing cleared while the ring domain is in reset, so the order in which
       the resets end does not matter.
     - ``test=ring`` and ``test=resets_ring`` (every register reads 0 after both
       resets); the four-state reset simulation; gate-level runs from random and
       all-ones starts

Findings of the third review
----------------------------

The third review worked cases through the fixed outline and through the
duplicated registers of the fanout branch, both at its head
(``make netlist``, 84,750 cells, 9,952 flip-flops, 10,902.5 um2 of cells) and in a
later, uncommitted state of the branch (10,159 flip-flops, 10,955.9 um2).
Where no fix or run exists yet, the entry says open.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - high
     - ``(* keep *)`` on the copies does not keep every copy through Yosys.
       At the branch head the lanes have 284 flip-flops each, as on main,
       although the RTL adds 16 ``window`` copies a lane, and the sequencer
       register ``be_tap`` has no flip-flop of its own name. In the later state,
       with ``back_coef`` bits 8 to 4 kept as well, ``back_coef[52]`` still
       drives 43 loads and 100 of the 216 ``back_coef`` bits remain.
     - Open. Copies that load on their own enable copies survive, as the lane
       copies of the later state do (324 flip-flops a lane). Equal copies
       need another way to stay apart.
     - flip-flop counts by unit of both syntheses; the fanout check on the
       later synthesis (one register over 32)
   * - T2
     - medium
     - After the merge, the internal checks read the 4-bit ``ref_rd_valid``
       into 1-bit and 3-bit fields. ``{3{ref_rd_valid | tb_ren}}`` keeps
       ``tb_ren`` only in the field of ``clk_back[0]`` and ``clk_tb[0]``, so
       the other back-end gates count a running back end as idle. The checker
       is built with ``-Wno-lint``, so no warning shows.
     - Read ``ref_rd_valid[2]``, the copy that the front-end busy term uses,
       and bit 0 of ``res_push``. Open until the merge.
     - ``test=workload`` with the checker of main on the branch RTL fails
       (``clk_back[1] open at an edge after 34 idle cycles``); with the two
       reads changed, ``test=workload`` and ``test=ring`` pass
   * - T3
     - medium
     - The latency assertion follows ``read_first[0]`` and ``accum_done[0]``
       alone. A copy registered one cycle late, for example ``read_first[4]``
       on the low sum bits of lane 1, leaves the assertion true and shows only
       where those bits change a result.
     - A checker bound into the testbench compares every copy with copy 0,
       or with the original register where one is kept, at every ``clk`` edge
       from the first. Copies without reset are compared from the first edge
       too, since the Verilator build starts every register at 0.
     - the copy comparison of ``make test-internal`` in every bench run, 182
       groups at ``VERT_TAPS`` 4; its self-test copy with ``read_first[4]`` one
       cycle late fails ``test=workload``
   * - T4
     - medium
     - The copies have no counterpart in the frozen RTL, so no equivalence
       run compares the two, and the bench and the mutants are the only
       cover. Each copy group reproduces its original's next state by hand,
       for example ``ref_group_next`` in the fill unit, and a later edit to
       the original that misses the shared term leaves the copies apart.
     - In part. The comparison of T3 shows the copies equal at every edge of
       every bench run. The proof per unit with sby, which would give the
       equivalence as an induction invariant, is open.
     - the copy comparison of T3 in the ten runs of ``make test-internal``,
       which is not a proof; no formal run was made
   * - T5
     - medium
     - The copies share one next-state net, which the fanout check does not
       count. ``be_tap_next`` drives ``be_tap`` and 27 copies a bit at the
       branch head (36 in the later state) in nine engines, so the wire
       across the die moves from after the ``tap_index`` register into the
       cycle of ``be_start``. ``fe_half_next``, ``be_next_next`` and the decision's
       ``multiply_next`` are alike.
     - Open. Time the placed layout of the fanout RTL, and register the copies
       from their neighbours where the path misses.
     - open
   * - T6
     - medium
     - The utilization check in ``flow/check_floorplan.py`` sets only a
       lower limit (53%). With the outline fixed, growth only raises the
       figure, so a netlist that no longer fits the core still passes the
       floorplan checks and fails only at placement.
     - Open. An upper limit derived in the specification.
     - open
   * - T7
     - low
     - The survivor "ring node's address load condition inverted" makes
       ``cfg_addr`` follow ``hold_addr``, a ``ring_clk`` register, in every
       idle cycle. The crossing has no synchronizer, and no test at the ports
       can see it.
     - The internal checks fail a run when any copy of ``cfg_addr`` changes at
       an edge that does not end a capture cycle (ring node idle, synchronized
       request high, ``rst`` low).
     - ``make test-internal``, whose self-test copy with the mutant fails
       ``test=workload`` (``cfg_addr`` changed from ``00000000`` to
       ``08080808`` outside a capture cycle); still a survivor of the sign-off
       mutant count, which runs the bench at the ports alone

Cases that held:

- Pins. The 394 stream pins have 65.36 um of the west edge (88.16 um to
  153.52 um), which holds 1,361 M4 tracks and 1,021 M6 tracks. The 66
  result pins are on the east edge and the other 88 on the north edge. The
  placed trial passed the pin-side check with all 548 signal pins.
- Utilization at the floorplan. The 5,407 taps take 157.7 um2. The RTL on main
  gives 54.36%, the branch head 54.99% and the later state 55.13%. The placed
  trial DEF, after the scan swap, gives 55.47%. Each scan flip-flop is
  0.0729 um2 larger than a plain one, so the 285 um2 of cells and 1,277
  flip-flops that the later state adds give about 56.5% placed, which is an
  estimate.
- Stages, resets and gates. Every copy group was read against its original.
  Each copy loads at the same edge as its original (the reference read at
  m+1 to m+4, the engine at n+1), with the same reset, in the same unit and
  behind the same clock gate.
- Scan. The copies are ordinary flip-flops of their gate's group. None takes
  a port or a register of the other clock through buffers alone, so none is
  a synchronizer first stage. The trial's chains held 28 to 294 flip-flops,
  and the later state adds about 43 a chain against the limit of 500.
- Sizes. Both states elaborate without errors or width warnings at
  ``VERT_TAPS`` 2, 4 and 8 (Verilator lint).

Findings of the fourth review
-----------------------------

The fourth review worked cases through the stage rebalancing of the filter
paths (specification, Filter path stages and Stage budget) as committed in
ff7b2b8, against release 1.0 (13d8114): the lane's final add as a kept
Kogge-Stone prefix with the Booth recoding of the window moved into the lane
load stage, the residual's subtraction folded into a carry-save level beside
the clip add, and the window row added in the read address stage instead of
counted in the sequencer. The trial state before it (fb02e73, the engine's adds
written as prefix functions) went through the same runs. The figures of run r12
were read again with the release 1.0 stage check and a timing session on r12's
layout at SS in func mode, placed with estimated parasitics and routed with the
sign-off SPEF.

The runs below use ``make test-internal`` with a third checker,
``tests/internal_checks/ifs_datapath_checks.sv``. It compares every residual
with release 1.0's add, clip and subtraction from the same accumulator rows,
every lane sample with the filter sum of the segment and taps that the lane
loaded under the same tag, the lane's final add with a plain add, and every
reference read's window row with release 1.0's row counter, kept in the
checker. Its self-test copies (the clip edge at source - 256, a lane prefix
level at the wrong distance, a pixel pair 011 recoded without its digit of two,
the strip row taken with the transpose half) each fail with their own message.
The new case ``test=extremes`` (``tests/gen_extremes.py``, 226 jobs) places
jobs on the largest and smallest sums of every horizontal and vertical phase
that the case images reach, on uniform windows at every phase, on the sums next
to the clip edges with source pixels 0 and 255, and on window rows 0 and 78. It
is one of the bench runs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 16 8

   * - id
     - severity
     - case
     - result
     - covered by
     - status
   * - U1
     - medium
     - The m+1 figures of the stage budget, against r12's endpoints in that
       stage.
     - The 406 ps path that the budget quotes is r12's worst m+1 path,
       ``ref_rd_valid[1]`` to ``request_odd_first[0]`` (+364.7 ps routed),
       which the 7-bit add does not enter. The add enters
       ``ref_rd_row[2]`` to ``sram_rd_addr_even[3]``, 440.5 ps in six RVT
       gates, at +392.6 ps routed and +461.4 ps placed, while the request
       paths stay at +364.7 ps routed and +355.0 ps placed
       (``request_valid[2]``). With an add of 110 ps, m+1 ends near +283 ps
       routed and +351 ps placed, not +250 and +240. The window of +215 to
       +285.6 ps holds only if the add costs at least 107 ps on the routed
       layout, and the spread stays within 120 ps only if it costs at least
       58 ps (73 ps with the lower end at 200 ps).
     - the specification's stage budget, revised to +351 ps placed and
       +283 ps routed for m+1
     - closed
   * - U2
     - medium
     - The lower end of the window at the new swap floor of 215 ps.
     - m+3 and n+2 start at macros (SRAM clock to output 239.8 ps in r12's
       worst m+3 path, the register file at n+2). With the floor at 200 ps
       the swap stage left m+3 at +196.6 ps and n+2 at +141.3 ps in run r11,
       and n+2 reached +199.8 ps in r12 only after its macro clocks moved.
       If both stay near +200 ps, the window is 200 to 285.6 ps, which still
       meets 120 ps but with 34 ps left instead of 49.
     - run r13: the read data stage ended at +173.1 ps and the lane tree
       stage at +189.4 ps under the 215 ps floor, both at SLVT, and the
       residual stage at +128.5 ps set the lower end
     - closed
   * - U3
     - medium
     - The n+10 stage as built.
     - The specification names two 22-bit Kogge-Stone adds, but ff7b2b8 writes
       both adds as plain ``+`` with no kept wires, so synthesis may again
       build add, clip and subtraction in series. The clock-tree timing of the
       first build, which the budget quotes for m+7 and whose engine had the
       adds written as prefix functions, had n+10's worst path at +121.5 ps
       through fourteen cells (521 ps after the clock to output), against
       +158.3 ps placed in r12, at another stage of the flow. The +220 ps and
       +240 ps expected for n+10 have no run behind them.
     - the specification, revised: the adds are plain sums and the
       expected gain is the subtraction taken off the path
     - closed
   * - U4
     - low
     - The remaining figures and text of the stage budget.
     - The r12 columns equal the release 1.0 stage check on r12's layout,
       routed (+155.5 to +364.7 ps) and placed (+148.0 to +435.5 ps), and the
       window arithmetic holds (285.6 - 215 = 70.6 ps, 49.4 ps left). The
       lane write path is 426.2 ps after its first carry-save level in twelve
       SLVT cells with 17.3 ps of wire, but the 426 ps include the last two
       carry-save levels, which stay, so the 200 ps of the prefix replaces
       less than the text implies. The residual path has twelve cells, not
       eleven (523.6 ps). m+5 loses the recoding of about 90 ps (measured in
       SLVT in m+6) yet is expected only 47 ps lower routed. The placed
       column is in no run record. The internal interfaces table still
       lists ``ref_rd_row`` as the window row ``Y-3+r``, where the sequencer
       now sends ``ref_rd_row0``, the block's first window row.
     - the specification, revised (twelve cells, the two carry-save
       levels named, ``ref_rd_row0`` in the interface table)
     - closed
   * - U5
     - medium
     - Bit exactness of the residual and the lane at the extremes: uniform 0
       and 255 windows at every phase, the largest and smallest sums of every
       phase, rounded predictions -1, 0, 255 and 256 with source pixels 0 and
       255, the sums -2, 0, 524,286 and 524,288 next to the clip edges, and
       carries into bit 3 of the lane sum and bit 11 of the engine sum.
     - Every residual and every lane sample of the eleven runs equals release
       1.0's arithmetic. ``test=extremes`` reaches rounded predictions -185 to
       462 and lane sums 2,288 to 62,832 (the largest the case images give;
       the kernels allow -321 to 576 and 2,108 to 63,308), every clip bin with
       source 0 and 255, and each edge sum 4 to 6 times. Every tap is even, so
       the vertical sum is even and -1 and 524,287 cannot occur.
     - ``test=extremes`` and every other run of ``make test-internal``
     - closed
   * - U6
     - medium
     - Changes that no simulation through the bench can tell from the design:
       ``total[19]`` alone as the clip-high flag, the folded add's carry in
       removed or ``11'h7fe`` as its constant, and the lane's fifth prefix
       level at distance 8.
     - Each copy passes all eleven runs with the internal checks. A rounded
       prediction of 512 to 576 (``total[20]`` set, ``total[19]`` clear) needs
       a window that alternates 0 and 255 under the signs of the sharp phase 8
       taps in both directions, and the case images, even combined beat by
       beat, reach 501 at most. An odd vertical sum cannot occur. A lane carry
       over more than 16 bits needs a lane sum under 4. The equivalence check
       must leave the accumulator rows, the source pixel and the lane's final
       rows free, and cover the sharp phase 8 pattern (sum 1,180,144, rounded
       576, residual ``source - 255``) and its inverse (sum -655,856, rounded
       -321, residual ``source``).
     - ``make test-equivalence``: the engine's residual registers proved
       equal for every accumulator row and source pixel, the lane's
       samples by k-induction with the segment and taps free; its
       self-test catches ``total[20]`` dropped from the clip flag
     - closed
   * - U7
     - medium
     - Which errors the bench sees at its ports.
     - The bench checks only the winning pair's result, so an error in the
       other eight pairs shows only where it changes the decision. The trial
       state's engine prefix without its last level failed 2 of the ten
       runs at the ports and 7 of them with the internal checks; the clip
       edge at source - 256 fails 5 of ten at the ports and 8 with the
       internal checks, and both fail ``test=extremes`` at the ports.
     - the residual and sample comparisons of ``make test-internal``
     - closed
   * - U8
     - low
     - The removed row counter ``fe_row`` at a pass start, a job start right
       after the previous job's last pass, front-end stalls, a reset in mid
       pass and windows at the top and bottom of the reference.
     - ``fe_row`` and ``fe_r`` loaded and stepped under the same conditions,
       and ``fe_row0`` loads only at a job start, which needs ``fe_job`` low,
       while ``fe_pass`` implies ``fe_job``, so the first row plus the strip
       row equals the old counter at every issue, and ``ref_rd_tag[5:0]`` is
       the old ``fe_r``. A reset clears ``fe_pass`` and ``ref_rd_valid``
       before a stale row can be read. The window row is at most
       ``Y+N+3`` = 78 and no 7-bit sum wraps. The checker's counter agreed at
       every read: rows 0 to 78, strip rows up to 38, 3 resets in a pass and
       12 starts right after a last pass in ``test=resets``.
     - the window row comparison of ``make test-internal``
     - closed
   * - U9
     - low
     - Nine cycles of vertical latency and 512 cycles a 16x16 block at the
       ports.
     - The cycle of every result equals release 1.0's in all eleven runs at
       ``VERT_TAPS`` 4 and in five runs each at 2 and 8 (``+trace``), and
       ``test=workload`` gives 512 cycles a block. The engine's latency
       assertion follows the control registers only, which the change does
       not touch.
     - the bench runs of ``design.json``; ``signoff run --only
       lock,design,bench`` passes with ``test=extremes``
     - closed
   * - U10
     - low
     - Kept nets without loads.
     - The lanes kept ``prefix_propagate`` of the last level and
       ``prefix_generate[5][18]``, which nothing reads, and with them the
       nodes that fed only those: bit 18 of every level and the propagate
       terms below bit 2^l of level l. The prefix now builds the generate of
       bits 0 to 17 and the propagate of level l from bit 2^l to bit 17, all
       in kept wires. Synthesis gives a lane 4,013 cells in place of 4,066
       and 167 kept prefix nets in place of 228. Of these, 65 still drive no
       cell (43 buffers that name a pass-through node and 22 gates), because
       the mapper forms the sum from its own copies of those nodes. The
       synthesis stage now removes every cell whose outputs drive nothing,
       in rounds until none is left, and logs the count by module. Macros,
       clock gates, tie cells, physical-only cells and the clock network are
       left alone. Copy 17 of each lane's ``seg_valid`` is no longer built,
       so ``ifs`` gives the reference read 52 copies at ``VERT_TAPS`` 4 in
       place of 55, and the lane takes 17. In the synthesized netlist at
       ``VERT_TAPS`` 4 the sweep removes 316 cells in seven rounds: 95 to 97
       in each lane (43 buffers, four or five inverters and 48 or 49 gates,
       the gates that fed only those nodes included), ``total_valid`` of
       SATD pairs 1 to 8 with its reset gate and output inverter (``ifs``
       reads the register of pair 0 only), and five inverters in the ring
       node. Every removed cell is one of the unswept netlist's, and no cell
       is added or renamed. Flip-flops go from 10,229 to 10,226 by the RTL
       and to 10,218 by the sweep. The fanout check on the swept database
       passes at 29 loads, as before.
     - the sweep's log in the synthesis stage; the fanout check on the
       synthesized database; ``make test-internal``; the lane proof of
       ``make test-equivalence``
     - closed
   * - U11
     - medium
     - A job with ``X+N+3`` = 79 (for example ``X`` = 68 at ``N`` = 8),
       which reads window column 79. Not part of this change.
     - The sequencer flagged it as a window error (``X+N+4 > 79``), while the
       interface manual and the model accept it, so the job returned error 3
       where a result is due, in release 1.0 and up to the fix. Rows alike. No
       bench run drew it, since random jobs stop at ``75-N``. The sequencer
       now tests ``X+N+3 > 79``. The reference read, the aligner and the lanes
       read column and row 79 without a change.
     - ``test=window_edge``, which fails on release 1.0 at its first job and
       also on copies that misread column 79 or row 79; ``make
       test-equivalence`` against release 1.0 with its limit patched
     - closed

Cases that held:

- Arithmetic of the residual. With ``total`` from 0 to 2^19 - 1, bits 19:11 of
  ``{source, 11'h7ff} + ~accum_sum + ~accum_carry + 2`` are ``source -
  total[18:11]`` for every fraction, and the clip flags choose
  ``source`` or ``source + 257`` (modulo 512) outside that range, as release
  1.0's clip did.
- Prefix adds. Both lane forms (the trial's function and the kept level
  wires) give the plain sum in every cycle of every run, and the trial's
  engine functions gave release 1.0's residuals. Lane carries span 13 bits at
  most in the runs.
- Reset. The four-state reset check passes on ff7b2b8.

Findings of the fifth review
----------------------------

The fifth review worked cases through the source pixels registered beside
each engine (specification, Internal interfaces and Stage budget), against
the engine of 518e099 and release 1.0 (13d8114). With ``t`` 0 of an output
row issued in cycle ``n``, ``src_pixels`` is loaded at edge ``n+2`` and next
at edge ``n+8*PH+2`` at the earliest. The residuals of phase ``k`` are written
at edge ``n+10+8k`` from ``source_local``, which the same engine edge loaded
one cycle earlier, where release 1.0 read ``src_pixels`` in the write cycle
itself. The two agree whenever ``src_pixels`` does not change at edge
``n+9+8k``, which the engine asserts at every write.

The runs use the bench at ``VERT_TAPS`` 2, 4 and 8 in Verilator 5.046 with
the options of ``make bench-sizes``, and a monitor bound into ``ifs`` that
counts, for every residual write of every engine, the edges since the last
source load, whether ``src_pixels`` reloads at the write edge, and whether
the copy equals ``src_pixels``. Verilator stops at a failed immediate
assertion. All 14 cases of ``tests/cases`` (the 12 of ``design.json`` with
``test=extremes`` and ``test=window_edge``) ran at each size, 42 runs in all.
The engine assertion fired in none of them, and the monitor found no
mismatch in 960,309 residual writes. In 18 of the runs (six cases at each
size) the engine of 518e099 gives the same bench output line for line. An
engine copy that loads ``source_local`` only with the first tap (edge
``n+2``, the previous row) fails the assertion at the first residual write of
``test=workload`` at 1,983 ns, at ``VERT_TAPS`` 2 and 4.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 16 8

   * - id
     - severity
     - case
     - result
     - covered by
     - status
   * - V1
     - low
     - Back-to-back rows and jobs (``be_start`` with ``be_last_tap``).
     - The next source read is issued in cycle ``n+8*PH``, so ``src_pixels``
       reloads at edge ``n+8*PH+2``, which is the write edge of the last
       phase. Release 1.0 read the row in its last valid cycle. The copy
       takes it one cycle earlier and has one cycle of margin. At
       ``VERT_TAPS`` 4 the source reloads at the write edge in 11,511 of the
       11,520 writes of ``test=workload`` (79 chained job starts). Source
       reads were never closer than ``8*PH`` cycles in any run.
     - every bench run, the engine assertion and the monitor
     - closed
   * - V2
     - low
     - The first row of a job after an idle back end, and the last row.
     - ``be_start`` needs ``rec_valid``, which holds ``gate_back`` high
       several cycles before the read at ``n``, so the load at ``n+2`` and
       the engine edges up to ``n+9+8k`` all pass. After the last row no read
       follows and ``src_pixels`` holds. The gates stay open 32 cycles after
       the last tap. Each run has 9 to 1,062 first-row writes and 9 to 1,062
       last-row writes.
     - every bench run and the monitor
     - closed
   * - V3
     - low
     - ``VERT_TAPS`` 2, where lane ``l`` takes pixel ``2l+k`` in phase ``k``.
     - The phase select still uses ``accum_phase``, two registers after
       ``tap_phase``, so phase 0 reads the copy of cycle ``n+8`` and phase 1
       that of cycle ``n+16``, both inside ``n+2`` to ``n+17``. The monitor
       saw ages of 8 and 16 edges and a reload at the write edge only on
       phase 1 writes (11,511 of 23,040 in ``test=workload``).
     - the 14 runs at ``VERT_TAPS`` 2
     - closed
   * - V4
     - low
     - ``VERT_TAPS`` 8, with a 64-bit copy and lane ``l`` on pixel ``l``.
     - Timing as at 4, age 8 edges at every write.
     - the 14 runs at ``VERT_TAPS`` 8
     - closed
   * - V5
     - low
     - Back-end clock gating, with the engine on ``clk_back[p%3]`` and the
       source select on ``clk_back[0]``.
     - ``source_local`` and ``accum_done`` are loaded by the same engine
       edge, so a closed engine clock delays the write and the copy
       together. The three gates share ``gate_back``, and
       ``gating_control`` can only hold a gate open. A source load follows
       ``src_rd_en``, which is issued only with ``tb_ren`` or ``be_start``,
       while all three gates are open. The monitor found no load with gate
       0 closed and no busy cycle with any back gate closed.
       ``test=ring`` holds back gates open through ``gating_control`` for
       33,201 cycles at ``VERT_TAPS`` 4. The path from ``src_pixels`` to
       ``source_local`` crosses gate trees, but the copy that a write
       uses is loaded at edge ``n+9+8k``, seven or more edges after the
       source load and at least one before the next, so a setup or hold miss
       on this path alone does not change a residual.
     - every bench run and the monitor
     - closed
   * - V6
     - low
     - Reset in the middle of a job.
     - ``accum_done``, ``read_valid`` and ``read_last`` are reset, so no
       write comes for at least two edges after reset, and the next write is
       nine edges after the first tap of a new row, whose source load comes
       first. Neither ``source_local`` nor ``src_pixels`` is reset, as in
       release 1.0. ``test=resets`` asserts reset 5 times with ``tb_ren``
       high at ``VERT_TAPS`` 2 and 4 and 3 times at 8. No write came within
       40 cycles of a reset.
     - ``test=resets +seed=1``, ``+seed=2`` at every size
     - closed
   * - V7
     - low
     - Back-pressure and a stall within a row.
     - ``tb_ren`` follows ``be_start`` or ``tb_ren`` without
       ``be_last_tap``, so a row runs its ``8*PH`` taps without a gap, and
       ``be_start`` waits for ``~tb_ren`` or ``be_last_tap``. Back-pressure
       (``rec_ready``, result stalls) only delays the next row start.
     - ``test=backpressure`` and the monitor's read spacing
     - closed
   * - V8
     - low
     - The reason given for ``(* keep *)`` on ``source_local``.
     - The two engines on one ``src_pixels`` copy (``2c`` and ``2c+1``)
       always sit on different back gates, so synthesis could not merge
       their copies with or without the attribute. It is harmless, but the
       comment in the engine and the Stage budget give a reason that does
       not apply.
     - the comment in the engine and the Stage budget now give both
       reasons: different back-end gates keep the copies apart, and the
       attribute keeps them apart where two engines share a clock (a
       flattened synthesis of two engines on one clock merged them without
       it, 32 flops for the pair instead of 64)
     - closed
   * - V9
     - medium
     - Bench runs at ``VERT_TAPS`` 2 and 8 beyond ``test=workload``. Not
       part of this change.
     - ``test=reuse`` fails at 2 (results 13 to 16 in 768 cycles, outside
       the bounds of 378 to 456) and at 8 (a fill of 87 beats into a buffer
       that was not empty). ``test=backpressure`` fails at 8 (no descriptor
       accepted during a result stall, where one is expected). The
       Verification notes list only ``test=workload`` at these sizes. The
       engine of 518e099 fails the same runs with the same output.
     - ``test=reuse`` at 2 and 8 and ``test=backpressure`` at 8. A case
       with the bounds of each size, or a reading of the accept count at 8,
       would settle them.
     - open

Findings of the sixth review
----------------------------

The sixth review worked cases through the floorplan with the SRAMs flipped,
the tree of ``clk`` built by level with a copy of a gate for each region of
its registers, and the rate tables' entry selects registered in the ring node
(specification, Floorplan, Clock tree and Configuration). It timed the tree
stage of trial ct8 at SS for setup and at FF for hold with placement
parasitics, and compared the floorplan table with the macros' LEF views in
R180, MX and MY. The selects load at the capture edge that leaves the idle
state, from ``hold_addr``, which stays stable until the acknowledge has
fallen, in writes, reads, back-to-back transfers and either reset alone; the
reset write bypasses them and a write needs ``cfg_wr_en``, so their missing
reset writes nothing unknown. The gate copies share the gate's enable and
test enable, keep every opening and closing rule, and leave at least
+121.0 ps of setup and +92.8 ps of hold at their enable pins. The pin table
matched the LEF views within 0.1 um, and the outline, keep-outs and pin sides
meet the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 16 8

   * - id
     - severity
     - case
     - result
     - covered by
     - status
   * - W1
     - medium
     - The register files' read clocks and the buffer read stage (n+2).
     - In ct8 the register files are clocked 119 to 129 ps before the
       registers' mean, against 154 to 167 ps in run r12, and
       ``flow/clock_macros.tcl`` moves no gate, since the tree has no delay
       buffer above them. Hanging them one trunk level higher added a trunk
       level for every register in a trial (group means +33 ps). The stage
       rests on the swap stage's raise for the difference. Run r16 (release
       1.2) measured it: the read clock arrives 7.9 ps after the engines'
       capture clock, the raise stopped the stage at +190.5 ps, and it sets
       the low end of a 170.9 ps spread (runs/r16_final_vt4.rst). Run r17
       (release 1.3) gives the gates a branch of their own and buffers the
       read data per engine: the read clocks come 113 to 123 ps before the
       registers' mean at the tree stage, and the stage ends at +245.0 ps,
       the swap stage's floor (seventh review, X1 to X4).
     - the stage tables of runs r16 and r17; the spread, now from another
       stage, stays in the pending list
     - closed
   * - W2
     - low
     - Scan chains across copies of one gate.
     - Chains are stitched by gate before the copies exist; in ct8, 471
       hops run between copies of one gate, which the balance sets apart,
       against 109 between gates. They take hold buffers on scan inputs.
     - the specification (Modes and test) says so; run r16's hold table:
       546 hold buffers on scan inputs at the tree stage against 610 in
       run r14, and all 32 chains shift on r16's final netlist
     - closed
   * - W3
     - low
     - A register file's write clock.
     - The specification said that ``wclk`` stays below the gate; in the
       new tree both pins hang on one repeater below the gate, so the write
       clock is as early as the read clock.
     - the specification (Clock tree) now says so; transpose write slack
       over 400 ps at the tree stage
     - closed
   * - W4
     - low
     - The level count of the new tree.
     - The levels that the specification listed summed to 11 to 13, where
       ct8's table reads 13 to 14; the split's two repeaters on the root's
       path were missing, and the tree file's header claimed equal depth.
     - the specification lists them and the tree file's header is
       corrected; a reach of 45 um, tried so that the split would add no
       repeater on the root's path, put the tree's own repeaters there
       instead and the group means 36 ps later in the probe
     - closed
   * - W5
     - low
     - The RTL freeze table.
     - The registered rate selects were missing from the changes after the
       freeze.
     - the row with its reason (run r14's ten worst setup paths)
     - closed
   * - W6
     - low
     - The duplicated-register table.
     - Bits 6:0 of ``cfg_addr`` copies 1 and 2 reach no register once the
       selects are registered, and synthesis removes them.
     - the table says so
     - closed
   * - W7
     - low
     - An enable registered beside its gate.
     - The one enable register drives every copy of its gate, up to about
       90 um away, with +121.0 ps of setup at worst.
     - the specification (Internal interfaces) says so
     - closed
   * - W8
     - low
     - Two floorplan figures.
     - The address wire grew by 63 um, not 60, and the write-data slack of
       over 200 ps holds with ideal clocks only (197.9 ps at the tree stage).
     - corrected
     - closed

Findings of the seventh review
------------------------------

The seventh review worked cases through the three layout changes planned for
the engine accumulate stage and the register files' supply (specification,
Stage budget, Clock tree and Power grid): the read data driven per engine,
the register-file gates on a clock branch of their own, and the register
files' own M5 straps. It read the tree stage of trial t26g4 on run r16's
placement and of run r17 on its own, at SS for setup with placement
parasitics, the routed stage of run r17 before the swaps with the swap
stage's extraction, and run r17's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 16 8

   * - id
     - severity
     - case
     - result
     - covered by
     - status
   * - X1
     - medium
     - n+2 against the paths into the register files, which an earlier read
       clock shortens: read address, enable and write.
     - On r16's placement (t26g4) the branch kept +111.3 ps into kernel 0's
       enable and at least +264.2 ps into the write pins. On run r17's own
       placement, with the tree built, the enable of kernel 0 kept only
       +12.7 ps and of kernel 1 +68.1 ps, below the plan's 100 ps: the path
       runs from the reset synchronizer's output through the placement's
       reset buffers (slews up to 104 ps) to a BUFx2 that drives the
       ICGx8DC's enable pin on 22.1 fF, where the gate's setup is 93.4 ps.
       The branch has no guard for that margin; ``clock_macros`` only
       reports it. In the sign-off parasitics at SS it reads +72.9 ps
       (kernel 1: +103.8 ps) at SS in the sign-off parasitics.
     - run r17's sign-off (setup met, +34.9 ps worst elsewhere); from
       release 1.4 the tree stage's enable check (eighth review, Y3)
     - closed
   * - X2
     - low
     - n+1, whose registers share the engines' clock with n+2's capture.
     - n+1 did not fall before the swaps: +120.0 ps at t26g4's tree stage
       against +119.8 ps in r16, +154.7 ps at run r17's tree stage and
       +139.4 ps routed (r16: +88.2 ps). At sign-off it ended at
       +241.0 ps, 4.1 ps under r16's +245.1 ps, after reading +245.4 ps
       in the swap session.
     - the stage tables in runs/r17t_trials_vt4.rst and
       runs/r17_final_vt4.rst; the pending list (engine-read)
     - open
   * - X3
     - low
     - Hold at the register files' pins, whose write clock moves with the
       read clock.
     - An earlier write clock adds hold margin at the write pins; the read
       data leaves earlier too. In run r17's layout at FF with the
       sign-off's parasitics the register files' input pins keep at least
       +45.8 ps of hold (r16: +8.1 ps at a write-data pin), and the paths
       from their read data into the engines +126.0 ps.
     - run r17's sign-off hold at FF (+7.9 ps worst, at an input port)
     - closed
   * - X4
     - low
     - The read-data buffers against the nets that placement had already
       buffered.
     - ``rdata_buffer`` leaves a group of one load on the register file's
       pin, which keeps a repair buffer of the placement stage there: in
       run r17, 20 loads; the worst routed n+2 path before the swaps,
       +174.5 ps, runs through such a BUFx2 with 13 loads. From release
       1.4 ``rdata_buffer`` removes such buffers first and groups their
       loads with the rest: on run r18's placement 19 were removed and one
       load (an engine's single pin) stays on a register-file pin.
     - runs/r18t_trials_vt4.rst (tree-stage logs of p1 and q1)
     - closed
   * - X5
     - low
     - The register files' straps.
     - Two VDD and two VSS M5 straps over every register file's M4 pins,
       checked after the grid; the check fails r16's grid. The placement
       with the new grid was identical to the one without it.
     - ``flow/macro_straps.tcl`` and ``make test-macro-straps``
     - closed

Findings of the eighth review
-----------------------------

The eighth review worked cases through the clock schedule of release 1.4
(specification, Stage budget, Clock schedule for release 1.4, and Clock
tree, Clock schedule): the lane ``digits`` clocked early below copies of the
front-end gate, ``pair_offset`` and ``res_row`` clocked late below leaves of
their own, and the swap stage's floor set from the top of the stage table.
It read the tree stage of trials p1 (main's placement) and q1 (run r18's
placement) at SS for setup and at FF for hold with placement parasitics,
and the swap stage's floor rule alone on run r17's routed database.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 16 8

   * - id
     - severity
     - case
     - result
     - covered by
     - status
   * - Y1
     - medium
     - Hold at FF at every moved boundary: ``accum_done`` and
       ``source_local`` into the later ``res_row``, ``read_valid`` into the
       later ``pair_offset``, the earlier ``digits`` into
       ``level[5].operand``.
     - The tree stage's repair brings each to its margin: in q1 +10.3 ps
       into ``res_row``, +10.5 ps into ``pair_offset`` and +29.6 ps into
       ``level[5].operand``; 35 hold buffers on functional paths inside a
       gate's branch (q0: 2) and 22 across branches (q0: 24).
     - ``flow/trials/boundary_table.tcl`` and ``hold_table.tcl`` on q1;
       run r18's sign-off hold at FF in both modes (+8.0 ps worst, at an
       SRAM's write data)
     - closed
   * - Y2
     - medium
     - Shift-mode hold on scan hops between scheduled and unscheduled
       registers, which see the offset as skew.
     - The flow repairs shift-mode hold with the scan enable left free:
       scan hops inside a gate's branch took 701 hold buffers in q1
       against 362 in q0, at a mean skew of 17.3 ps (q0: 2.7 ps). The chains
       are stitched before the tree, so the schedule does not change them.
     - ``hold_table.tcl`` on q1; run r18's sign-off hold in shift mode
       (+8.0 ps at FF); ``make scan-shift`` on r18
     - closed
   * - Y3
     - medium
     - The clock gates' enables, which an earlier gate copy shortens.
     - Every clock gate's enable is checked at SS at the end of the tree
       stage against CLOCK_GATE_ENABLE_MIN (50 ps), and the stage fails
       under it. q1: worst +73.9 ps (``u_gate_fill/gate_copy1``, not a
       scheduled gate), the scheduled copies higher; register-file gates at
       least +217.0 ps. r17's tree would have failed it (+12.7 ps).
     - ``flow/gate_enable.tcl``; ``make test-gate-enable`` fails it at
       5000 ps
     - closed
   * - Y4
     - low
     - The port registers, held to the port-skew limit.
     - The tree table's port registers hold no scheduled register, but the
       sign-off counts 648 port registers, ``res_row`` among them, and its
       worst in run r18 is ``g_pair[0].u_engine/res_row[20]`` at 38.4 ps
       from the mean at SS, against 44.45 ps (r17: 34.6 ps). At r18's tree
       stage the port registers lay up to 52.0 ps from the mean, and the
       swap stage brought them to 36.0 ps.
     - ``tree_table.tcl`` on q1 and r18; run r18's sign-off port skew
     - closed, figure listed (port-skew)
   * - Y5
     - low
     - A reset of each domain while the scheduled registers hold a strip.
     - ``test=resets`` (seeds 1 and 2) asserts ``rst_n`` and
       ``ring_rst_n`` each alone in mid-traffic with valid held on every
       stream, and compares every later result with the model, on the RTL
       and both netlists. The netlist runs are without delays, so they show
       that the copies gate the same registers; the reset timing to the
       scheduled registers is the sign-off command's setup and hold.
     - the bench (``test=resets``) on RTL and both netlists of run r18;
       run r18's sign-off timing in both modes
     - closed
   * - Y6
     - medium
     - The paths that pay for ``res_row``'s later clock.
     - The SATD transform from ``res_row`` keeps +71.1 ps in q1 at the tree
       stage (q0 +114.3 ps on p0's placement). In run r17 the same path
       went from +110.5 ps at the tree stage to +119.6 ps at sign-off,
       through RVT cells that the swap stage's setup pass can raise.
     - ``boundary_table.tcl``; run r18's sign-off setup (+41.5 ps worst, on
       another path)
     - closed
   * - Y7
     - medium
     - The swap floor set from the top: a top that the recovery lowers
       further than the probe saw, or a probe at a lower threshold than the
       final one.
     - The probe runs at 255 ps and again at any higher threshold that it
       derives, so the final recovery never runs above the last probe's
       threshold. A cell that the raise speeds up on a top stage's path can
       still lift that stage over the probe's figure, which the 10 ps
       margin has to cover. On r17's
       database it gave a floor of 270.4 ps and left the spread at 189.3 ps,
       since the residual stage cannot be raised.
     - runs/r18t_trials_vt4.rst (swap on r17's database)
     - closed
   * - Y8
     - low
     - A schedule built for one placement and run on another.
     - The release clone's netlist differs from main's, and the form that
       met the prediction on main's placement stopped the tree stage on the
       clone's. The offsets are given in ps and reached by the balance, but
       what a trunk level gives the earlier group is not: 73.8 ps in p1,
       36.8 ps in q1.
     - runs/r18t_trials_vt4.rst
     - open

Findings of the ninth review
----------------------------

The ninth review worked cases through the changes of release 1.5
(specification, Flow stages, Repeatable build; Stage budget, Clock plan
for release 1.5; Clock tree, Late port registers): the build made
repeatable, the scan order by clock group, the stream group that was
tried and dropped, and the late port registers moved higher up the tree.
It read the trials of runs/r19t_trials_vt4.rst at the tree stage (SS for
setup, FF for hold, placement parasitics) and run r19's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 16 8

   * - id
     - severity
     - case
     - result
     - covered by
     - status
   * - Z1
     - high
     - A clean rebuild of the release commit at another path.
     - Three causes: Yosys's netlist followed the lengths of its
       environment's strings; OpenROAD's stages followed the checkout's
       paths; the sweep destroyed nets in the order of their handles'
       addresses. Synthesis runs in a fixed folder under a fixed
       environment, the layout stages in a mount namespace at one fixed
       path, and the sweep by name. Two clean clones of the release commit
       at other paths gave the same netlist and the same DEF after pins,
       placement, detailed placement, the tree stage and global routing.
     - ``flow/trials/compare_builds.sh`` on run r19 and its twin
       (runs/r19_final_vt4.rst)
     - closed
   * - Z2
     - medium
     - Hold at FF at moved port registers and their SRAM write paths.
     - No stream register moved: the stream group failed the fill gate's
       enable (Z4). The port registers that moved are ungated control and
       status registers of the fill unit and the sequencer, 40 to 50 ps
       earlier; the tree stage's repair brings their paths to its margin.
       The write registers' paths into the SRAMs' ``wd_in`` keep their
       clocks. Run r19 signed off at +8.1 ps of hold at FF, on a scan input
       (``scan_in[10]``), with 11 hold buffers at macro pins at the tree
       stage (r18: 12).
     - run r19's sign-off hold at FF in both modes
     - closed
   * - Z3
     - medium
     - Setup from and into the moved port registers, among them
       ``queue_next``, whose paths from ``job_valid`` were release 1.4's
       worst setup.
     - The moved ``queue_next`` registers lose about 40 ps of capture
       clock; in trial t5 the tree stage's repair left +38.5 ps of setup
       at SS (placement parasitics), and the swap stage raises paths under
       25 ps. Run r19's worst setup at SS is +46.0 ps, on the SATD
       transform from ``res_row``, not on a moved register.
     - trial t5; run r19's sign-off setup at SS
     - closed
   * - Z4
     - medium
     - The stream group's gate copies and the fill gate's enable.
     - A copy one trunk level up gives its enable that level's delay less:
       +30.4 and +11.7 ps in T1 and T2 against 50 ps, and the tree stage
       stopped on its check. The group is not used.
     - ``flow/gate_enable.tcl`` in trials T1 and T2
     - closed
   * - Z5
     - medium
     - Shift-mode hold on the reordered hops and at the chain ends.
     - The flow repairs shift-mode hold with the scan enable left free;
       the chains start and end at unscheduled registers. Every chain
       shifts a pattern. r19's worst shift-mode hold at FF is +8.1 ps, at
       the scan input that ``scan_in[10]`` drives.
     - run r19's sign-off hold in shift mode; ``make scan-shift`` on r19
     - closed
   * - Z6
     - medium
     - Port skew at every corner, with the chain ends chosen among
       unscheduled registers and the late port registers moved.
     - The tree stage leaves every port register within 35 ps of the mean
       at SS (trial t5: 34.6 ps, from the earliest, ``res_data[39]``); the
       sign-off read 31.4, 24.7 and 20.6 ps at SS, TT and FF on run r19
       (648 port registers, limit 44.45 ps), at ``u_fill/src_fill_error``,
       a moved register.
     - ``flow/port_clock.tcl``; run r19's sign-off port skew
     - closed
   * - Z7
     - low
     - A reset of each domain while a fill is mid-transfer.
     - ``test=resets`` phase 3 asserts ``rst_n`` in the middle of both
       fills, which are then refilled from beat 0, and phase 4 asserts
       ``ring_rst_n`` in mid-traffic after a window fill was issued; every
       later result is compared with the model, on the RTL and both
       netlists. The netlist runs are without delays; the reset timing is
       the sign-off command's.
     - the bench (``test=resets``) in run r19's sign-off
     - closed
   * - Z8
     - low
     - A trial that is to predict its release.
     - Every exported variable of flow/config.mk is a string in the layout
       stages' environment, so a changed or added variable moved the
       placement (T3). A trial predicts its release only at the release's
       own config; a knob that only a trial needs is read from the
       environment by its script.
     - runs/r19t_trials_vt4.rst (T3)
     - open
