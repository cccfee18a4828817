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
