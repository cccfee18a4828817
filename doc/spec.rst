Prestwick-IFS specification
===========================

Prestwick-IFS chooses the AV1 dual interpolation filter pair for one luma block
once motion search has fixed its vector. It forms all nine predictions (three
horizontal kernels by three vertical kernels) exactly as the AV1 8-bit
single-reference convolution does, measures each against the source block by
SATD, adds the cost of signalling the pair and returns the cheapest pair. The
design is one flat hard macro, ``ifs``, on ASAP7 at 1.125 GHz, with six
256x128 SRAMs and three 128x64 two-port register files. Ports, formats and
the register map are in the interface manual.

Data flow
---------

A job names a square block of 8, 16 or 32 pixels in one of two source
superblock buffers, a position in one of two reference windows, the two
neighbour contexts and lambda. The block is processed in strips four columns
wide, from the left.

For each strip the front end reads ``N+7`` reference row segments of 11 pixels,
one every four cycles. A segment goes to three horizontal lanes (regular,
smooth, sharp). Each lane forms one intermediate sample a cycle and writes it
into its 16-bit field of the strip's row word in its own transpose buffer.

The back end reads the strip back, one row word a cycle. The word goes from the
SRAM pins to the three vertical engines that share that horizontal kernel. An
engine has four column lanes, and each lane applies one vertical tap a cycle.
An output row of four pixels takes eight reads, so every engine forms one
pixel every two cycles. All nine engines work on the same output row in lock
step, so one read address serves the three transpose buffers and one source
row serves all nine engines.

Each engine subtracts its prediction from the source and passes the residual
row to its SATD unit. Four residual rows form a 4x4 block, which is
transformed by an unnormalized Hadamard and summed as absolute values. After
the job's last strip the nine totals go to the decision unit, which adds the
rate cost, picks the cheapest pair and queues the result.

Each transpose buffer has two halves that alternate by strip, across job
boundaries too, so the front end fills strip ``s+1`` while the back end reads
strip ``s``.

Arithmetic
----------

The coefficients are those of the AV1 Bitstream and Decoding Process
Specification, section 7.11.3.4 (``Subpel_Filters``, filter indices 0, 1 and 2),
at 16 phases. The horizontal phase is ``ref_x[3:0]`` and the vertical phase
``ref_y[3:0]``. Kernels are regular 0, smooth 1 and sharp 2, and pair
``p = 3*v + h`` uses horizontal kernel ``h`` and vertical kernel ``v``.

With ``X, Y`` the integer position, ``fx, fy`` the phases, ``ref`` the window and
``c_k[f][t]`` tap ``t`` of kernel ``k`` at phase ``f``:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - quantity
     - definition
     - range
   * - intermediate ``I[r][c]``
     - ``(sum_t c_h[fx][t] * ref[Y-3+r][X-3+c+t] + 2^14 + 4) >> 3``
     - 263 to 7913, 16 bits
   * - vertical sum ``A[y][c]``
     - ``sum_t c_v[fy][t] * I[y+t][c] - 2^18 + 2^10``
     - 22-bit signed
   * - prediction
     - ``clip(A >> 11, 0, 255)``, arithmetic shift
     - 8 bits
   * - residual
     - ``src[y][c] - prediction``
     - 9-bit signed
   * - SATD
     - sum over the 4x4 blocks of ``sum |H R H|``, ``H`` the 4x4 Hadamard
     - 24 bits
   * - rate
     - ``rate_h[ctx_h][h] + rate_v[ctx_v][v]``
     - 13 bits
   * - cost
     - ``SATD + ((lambda * rate + 256) >> 9)``
     - 25 bits

The intermediate carries an offset of 2^11 that keeps it positive, and the
vertical sum removes it again (``128 * 2^11 = 2^18``), so the prediction equals
AV1's ``Round2(sum, 11)`` clipped to 8 bits. The winner is the pair of least
cost, and of equal costs the lower ``p``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - unit
     - module
     - function
   * - sequencer
     - ``ifs_sequencer``
     - job queue, buffer states, strip schedule, addresses, coefficients,
       clock gate enables
   * - fill
     - ``ifs_fill``
     - takes both fill streams and writes the beats into the SRAMs
   * - reference read
     - ``ifs_reference_read``
     - reads both banks of a window and aligns the row segment
   * - source select
     - ``ifs_source_select``
     - picks and registers the source pixels of an output row
   * - horizontal lane
     - ``ifs_horizontal_lane``
     - 8-tap horizontal filter, one sample a cycle
   * - lane control
     - ``ifs_lane_control``
     - column sequence and transpose-buffer write control, shared by the lanes
   * - transpose buffer
     - ``ifs_transpose_buffer``
     - one 128x64 two-port register file with its write and read ports
   * - vertical engine
     - ``ifs_vertical_engine``
     - column lanes with carry-save accumulators, rounding, clip, residual
   * - SATD
     - ``ifs_satd``
     - 4x4 Hadamard and 24-bit total
   * - decision
     - ``ifs_decision``
     - rate tables in flops, nine costs, minimum
   * - result queue
     - ``ifs_result_queue``
     - two result entries and the result port
   * - ring node
     - ``ifs_ring_node``
     - ring frames on ``ring_clk``, registers and the crossing to ``clk``
   * - wrappers
     - ``ifs_sram_256x128``, ``ifs_sram_128x64_2p``, ``ifs_clock_gate``,
       ``ifs_sync``
     - SRAMs, clock gates and synchronizers

Sizing parameter
^^^^^^^^^^^^^^^^

``VERT_TAPS`` is the number of vertical taps that each engine applies a cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - VERT_TAPS
     - organisation
   * - 2
     - two column lanes an engine, each serving two columns in turn (column
       phases 0 and 1); a strip takes ``16N`` back-end cycles
   * - 4
     - four column lanes, one a column; ``8N`` back-end cycles a strip
   * - 8
     - eight column lanes working on two strips at once (a strip pass); two
       horizontal lanes and two transpose buffers for each kernel; 15-pixel
       segments serve both strips; ``8N`` back-end cycles a pass of two strips

Below, ``SP`` is the number of strips in a pass (2 at ``VERT_TAPS`` 8, else 1),
and ``PH`` the number of column phases (2 at ``VERT_TAPS`` 2, else 1).

Internal interfaces
^^^^^^^^^^^^^^^^^^^

Cycle ``n`` is the clock period that begins at rising edge ``n``. A signal
"given in cycle ``n``" is the output of a register updated at edge ``n``, and
is registered by its receiver at edge ``n+1``. Every unit uses a synchronous
active-high reset ``rst`` from the reset synchronizer of its domain.

Reference read request (sequencer to reference read), one a strip row:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - signal
     - width
     - meaning
   * - ``ref_rd_valid``
     - 1
     - read the segment of one window row
   * - ``ref_rd_window``
     - 1
     - window
   * - ``ref_rd_row0``
     - 7
     - window row of strip row 0, ``Y-3``; the reference read adds the strip
       row ``r`` from ``ref_rd_tag``
   * - ``ref_rd_col``
     - 7
     - window column of the segment's first pixel, ``X-3+4*s`` for strip
       ``s`` (``X-3+8*q`` for pass ``q`` when ``SP`` is 2)
   * - ``ref_rd_tag``
     - 7
     - transpose write address of the row: ``{half, r[5:0]}``

The reference read unit addresses both banks of the window, takes the two
16-pixel groups that hold the segment and registers the aligned segment
(``seg_valid``, ``seg_pixels`` of ``8*(7+4*SP)`` bits with the first pixel at
the LSB, and ``seg_tag``). Requests come at least four cycles apart.

Horizontal lane (one per kernel and strip of a pass):

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - signal
     - width
     - meaning
   * - ``seg_valid``, ``seg_pixels``, ``seg_tag``
     - 1, 88, 7
     - the 11-pixel segment of one strip row
   * - ``coef``
     - 72
     - taps 0 to 7 of the kernel at the job's horizontal phase, 9-bit signed,
       tap 0 at the LSB; registered with the segment, and changed only between
       jobs, at least four cycles after the previous job's last request
   * - ``sample``
     - 16
     - the lane's intermediate sample of the current column

Every lane takes the same ``seg_valid`` and ``seg_tag``, so the column sequence
and the write control are one shared unit, ``ifs_lane_control``, whose outputs
drive the write ports of all six transpose buffers:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - signal
     - width
     - meaning
   * - ``write_valid``, ``write_tag``, ``write_field``
     - 1, 7, 4
     - write of each lane's ``sample`` into field ``c`` (bits ``16c+15:16c``,
       ``write_field`` one-hot) of row word ``seg_tag``
   * - ``write_last``
     - 1
     - the row's fourth sample is written in this cycle (``row_done``)

A lane forms columns 0 to 3 of a segment in four consecutive cycles. With
``seg_valid`` given in cycle ``m``, column ``c`` is written in cycle ``m+3+c`` and
``row_done`` comes in cycle ``m+6``.

Back-end tap issue (sequencer to transpose buffers and vertical engines), one a
cycle while the back end runs. The read address goes to the SRAMs and the tap
fields to the engines in the same cycle:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - signal
     - width
     - meaning
   * - ``tb_ren``, ``tb_raddr``
     - 1, 7
     - read of row word ``{half, y+t}``, shared by the three buffers
   * - ``tap_valid``
     - 1
     - equal to ``tb_ren``
   * - ``tap_index``
     - 3
     - ``t``, 0 to 7
   * - ``tap_phase``
     - 1
     - column phase ``k`` (``VERT_TAPS`` 2 only, else 0)
   * - ``tap_job_first``
     - 1
     - with ``t`` 0 of phase 0: this output row is the job's first
   * - ``tap_job_last``
     - 1
     - with ``t`` 0 of phase 0: this output row is the job's last
   * - ``back_coef``
     - 3 x 72
     - taps of each vertical kernel at the job's vertical phase; changes only
       in the cycle that issues ``t`` 0 of the job's first row

The engine registers the Booth digits of ``back_coef[v][t]`` at the edge that
registers the read address, so the digits and the read data meet in the next
cycle. Every ``PH*8`` consecutive issues form one output row, in the order
``k`` then ``t``.

Source pixels (source select to the engines): the sequencer issues the source
SRAM read (``src_rd_en``, ``src_rd_buffer``, ``src_rd_addr``, and
``src_rd_slice``, which is bits 3:2 of the first column) in the same cycle ``n`` as ``t`` 0 of phase 0 of an output row. ``src_pixels``
(``32*SP`` bits, column 0 at the LSB) then holds that row's source pixels in
cycles ``n+2`` to ``n+1+8*PH``. Each engine registers ``src_pixels`` at every
edge into its own copy (``source_local``) and forms the residuals of phase
``k`` from that copy in cycle ``n+9+8k``, so the copy holds the value that
``src_pixels`` had in cycle ``n+8+8k``. Both cycles lie inside the interval
above, and the engine asserts at every residual write that its copy equals
``src_pixels``.

Vertical engine outputs: ``res_valid`` and ``res_row`` (``4*SP`` residuals of 9
bits, column 0 at the LSB), with ``res_job_first`` and ``res_job_last``. With
``t`` 0 of phase ``k`` issued in cycle ``n``, the buffer reads at edges ``n+1``
to ``n+8``, the accumulator holds all eight taps after edge ``n+9``, and the
residuals of that phase are registered at edge ``n+10``. This is the vertical
latency of nine cycles from the read of tap 0. ``res_valid`` is high for one
cycle a row, after the last phase, and ``res_row`` holds its value until the
residuals of the next phase are registered, at least 8 cycles later.

SATD: takes ``res_valid``, ``res_row``, ``res_job_first`` and ``res_job_last``;
gives ``total_valid`` (one cycle) and ``total`` (24 bits, held until the next
``total_valid``) ``4*SP+3`` cycles after the ``res_valid`` of the job's last
row. The back-end gates stay open 32 cycles after the last tap, which covers
the 10 cycles to the last residual and these 7 (11 at ``VERT_TAPS`` 8).

Decision: ``job_push`` with ``job_info`` (tag, lambda, ``ctx_h``, ``ctx_v``,
error code) from the sequencer, once a job in order, when the job's back end
starts or, for an error job, when it is answered. It keeps up to two entries.
For a job without error it waits for ``total_valid`` and the nine totals, which
is the selection cycle, then gives ``res_push`` and ``res_word``. An error job
at the head of its entries is answered without totals.
A job is being costed from the cycle after its ``total_valid`` to its
``res_push``, 42 cycles later, and ``total_valid`` never comes in that time.
The totals of two jobs are at least one job's back-end time apart, 128 cycles
for an 8x8 block (64 at ``VERT_TAPS`` 8), which keeps them out of the costing.

Result queue: ``res_push`` and ``res_word`` in; the result port out; ``res_pop``
to the sequencer in the cycle in which a result leaves the port.

Configuration (ring node to decision and clock gates): ``cfg_wr_en``,
``cfg_addr`` (8 bits) and ``cfg_wdata`` (16 bits) for one write, on the
configuration clock; ``cfg_entry_low`` and ``cfg_entry_high`` (8 bits each, one
pair for each half of the rate tables), the one-hot entry selects of that
address, loaded at the same edge as ``cfg_addr``; ``cfg_gate_en`` two cycles
before that write edge, as for the other gate enables; ``gating_control`` (8
bits); ``cfg_rdata`` from the decision unit for rate addresses; ``status`` from
the sequencer.

Fill events (fill to sequencer): for each window and source buffer,
``fill_start`` with the first beat accepted, ``fill_done`` with a last beat on
the right count, ``fill_abort`` with a last beat on the wrong count. The
sequencer gives the fill unit the empty flag of each buffer.

Clock gate enables (sequencer to the gates): ``gate_front``,
``gate_back``, ``gate_decision``, ``gate_ref[3:0]``, ``gate_src[1:0]`` and
``gate_tb``. Each is a function of sequencer registers. An enable given in
cycle ``n`` is registered beside the gate at edge ``n+1`` and opens edge ``n+2``, so each enable rises two cycles before the first
edge that its group needs and stays high until the group's last output strobe
has fallen. In the layout a gate has a copy for each region of its registers,
and the one enable register drives every copy over up to about 90 um, with
over 100 ps of setup left at the copies' enable pins in the tree stage.

Duplicated registers: no datapath register may drive more than 32 loads in the
layout, counted through buffers and inverters. A register that steers or feeds
more is therefore built as several equal copies, each placed by its own group
of loads. The copies share the original's next-state logic, enable, reset and
clock gate, and carry ``(* keep *)`` so that synthesis does not merge them
back into one. The interface tables above give one copy; the copies are:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - register
     - copies
     - loads of each copy
   * - ``seg_valid``
     - 52
     - the digits of one window pixel or twelve tap bits of one lane
       (seventeen a lane), and the lane control
   * - reference read ``read_window``, ``read_odd_first``
     - 22, 18
     - twelve bits of the window select or the group order
   * - reference read ``pair_offset``
     - 55
     - one pixel of one aligner stage. The stages shift by 8, 4, 2 and 1
       pixels in that order and take 18, 14, 12 and 11 copies
   * - reference read ``request_valid``, ``request_window``,
       ``request_odd_first``
     - 5, 2, 2
     - the copies above
   * - reference read ``read_valid``
     - 9
     - half the ``pair_offset`` copies of one stage, and ``pair_valid`` with
       ``pair_tag``
   * - reference read ``pair_valid``
     - 12
     - one pixel of the segment, and the ``seg_valid`` copies
   * - ``ref_rd_valid``
     - 4
     - the even address, the request, the read enables, the odd address
   * - ``tap_valid``, ``tap_index``
     - 9, 36
     - one engine; coefficient bits 1:0, 3:2, 6:4 or 8:7 of one engine's
       select. The sequencer's own ``be_tap`` and ``tb_ren`` are kept beside
       them, so that synthesis does not merge them into a copy
   * - engine ``read_first``, ``accum_done``
     - 12, 4
     - half a lane's sum select or its carry select; a lane's residuals
   * - engine ``booth_one``, ``booth_negative``, ``booth_two``
     - 4, 4, 2
     - one lane, or two lanes for ``booth_two``
   * - ``src_pixels``
     - 5
     - two engines (the last copy one); the buffer select and the pixel enable
       in 11 and 14 copies of twelve bits each
   * - SATD ``transform_valid``, ``magnitude_valid``, ``pair_clear``
     - 4, 9, 2
     - one element of the even store, half an element of the pair store, half
       the running sum
   * - sequencer ``fe_half``, ``be_next``, ``fe_fx``
     - 7, 5, 6
     - parts of the pass records; half a kernel's horizontal taps
   * - decision ``compare``, ``prepare``, ``multiply``, ``product_ready``,
       ``rate_cost_ready``, ``read_slot``, ``next_h``, ``next_v``
     - 21, 4, 3, 2, 2, 5, 2, 2
     - twelve bits of the total shift, the best registers, and halves of the
       other registers of the selection
   * - decision ``operand`` bits 3:0 (``operand_digit``)
     - 4
     - bits 1:0 or 3:2, for half of one of the two rate multiples
   * - ``res_push``, result queue ``spare_valid``
     - 7, 7
     - the queue control, and a third of the head or spare word
   * - ``cfg_wdata`` bits 11:0, ``cfg_addr``, ring node ``state``
     - 4, 4, 8
     - a quarter of the rate tables; bit 7 of half the rate tables (bits 6:0
       of those copies reach no register since the selects are registered,
       and synthesis removes them) or half the register read; the sequence
       and each register that the state enables
   * - ``cfg_entry_low``
     - 2
     - one half of the rate tables
   * - lane control ``write_field``
     - 3
     - one transpose buffer's write mask
   * - lane ``window`` bits 3, 5 and 7 of each tap (``window_copy``)
     - 2, 3, 3
     - digit 2 apart from digit 1; each half of digit 3; each half of the
       top digit
   * - fill ``ref_group[0]``
     - 3
     - the counter, the address counters and the write stage (``ref_odd``)
   * - sequencer ``back_coef`` bits 8:4 of each tap
     - 1
     - kept apart from each other, because they are equal at every phase for
       the small taps and synthesis would merge them into one register that
       feeds three engines five times over. The kernels are selected as
       one-hot terms, because a case table becomes a ROM that takes these
       registers into its read port

The ring node decodes the held address into two one-hot selects (bits 2:0,
and bits 5:3 where bit 6 names the half) that all entries of a half share, for
the write and for the read, and registers them beside ``cfg_addr``. The rate
table read then starts at a register. In run r14 the decode sat in front of
the 96-entry read mux, and the ten worst setup paths of the block, from
``cfg_addr`` to ``rate_value``, kept +6.0 to +17.8 ps at SS through 10 to 13
levels of logic; the read has one cycle, from the capture edge to the fetch
state.

Clocks and gates
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - gated clock
     - enable
     - registers
   * - ``clk_front``
     - front end has work
     - reference read, horizontal lanes
   * - ``clk_back[0..2]``
     - back end has work
     - group ``h``: engines of pairs ``h``, ``h+3``, ``h+6`` and their SATD
       units; group 0 also the source select
   * - ``clk_decision``
     - a job has started and its result is not yet taken
     - decision datapath
   * - ``clk_cfg``
     - synchronized ring write
     - rate tables, gating control
   * - ``clk_ref[0..3]``
     - window filling or read by the front end
     - reference SRAMs (window ``w`` bank ``b`` is SRAM ``2w+b``)
   * - ``clk_src[0..1]``
     - buffer filling or read by the back end
     - source SRAMs
   * - ``clk_tb[0..2]``
     - front end or back end has work
     - transpose buffers
   * - ``clk_fill``
     - a fill beat is offered or staged
     - the two write stages of both fill streams

The sequencer, the fill counters, the result queue and the ``clk`` side of the
ring node run on ``clk`` itself. Every gate is open while ``rst`` is high and
while ``scan_mode`` is 1, and each gating control bit forces its gates open.
``clk_fill`` has no gating control bit.

Each gate registers its enable, so a gate opens one cycle after its enable is
raised. ``clk_fill`` is the exception. A fill stage takes a beat in the cycle
that offers it, so this gate takes ``ref_fill_valid`` and ``src_fill_valid``
directly. Its enable is timed against the latch in the gate like any other
path from a stream input. The gate was added because the idle window of the
workload drew 17% of the full-load standard-cell power with the 512 stage
registers on the free clock (run r05, after the clock tree), against the 15%
target.

Closing rules
^^^^^^^^^^^^^

A gate passes a rising edge of ``clk`` when its latch holds 1, which is the
case when its registered enable (for ``clk_fill`` the enable itself), ``rst``
or ``scan_mode`` is high. A cycle is idle for a group when the group is not in
use, ``rst`` is low, ``scan_mode`` is 0 and the group's gating control bit is 0,
so a set gating control bit counts as use. A gate must be closed at every edge
that its group's idle cycles have preceded, without a break, for at least the
gate's idle limit.

.. list-table::
   :header-rows: 1
   :widths: 24 54 10 12

   * - gate
     - group in use in a cycle with
     - idle limit
     - made of
   * - ``clk_front``
     - ``ref_rd_valid``
     - 36
     - 2 + 32 + 2
   * - ``clk_back[0..2]``, ``clk_tb[0..2]``
     - ``ref_rd_valid`` or ``tb_ren``
     - 34
     - 0 + 32 + 2
   * - ``clk_decision``
     - a job accepted at the job port whose result has not yet left the result
       port
     - 35
     - 1 + 32 + 2
   * - ``clk_ref[2w]``, ``clk_ref[2w+1]``
     - a fill of window ``w`` from its first accepted beat to its last, or a job
       on window ``w`` between its acceptance and its result leaving
     - 7
     - 1 + 4 + 2
   * - ``clk_src[b]``
     - a fill of source buffer ``b``, or a job on buffer ``b``, as for the
       windows
     - 7
     - 1 + 4 + 2
   * - ``clk_cfg``
     - ``ring_in_valid``
     - 6
     - 5 + 1
   * - ``clk_fill``
     - ``ref_fill_valid`` or ``src_fill_valid``
     - 2
     - 1 + 1

For the gates with a hold counter, the first term is the number of cycles by
which the sequencer's busy term outlasts the last cycle of use. A front-end
pass ends two cycles after its last request, the last tap ends a back-end pass,
a result slot is freed one cycle after its result leaves, and a buffer leaves
the filling state one cycle after the last beat of its fill. The hold counter
then keeps the enable high for 32 cycles (4 for an SRAM gate), and the enable
register and the latch add one cycle each.

``clk_cfg`` opens for one edge a ring write. The request rises at the
``ring_clk`` edge that takes the write's last byte, and the gate passes the
fifth ``clk`` edge after it at the latest (two edges for the synchronizer, one
for the state machine and two for the gate). One more cycle allows for a
``ring_clk`` edge that falls on a ``clk`` edge. A write held through ``rst``
opens the gate at the third edge after the one at which ``rst`` falls.
``clk_fill`` passes the edge that takes an offered beat and the next one, which
moves the beat through its write stage.

Schedule and throughput
-----------------------

A strip pass takes ``4*(N+7)`` cycles in the front end and ``8*N*PH`` cycles in
the back end. The back end sets the rate at every block size, and a block of
``N/(4*SP)`` passes takes the back-end cycles below, before gaps between passes
and jobs.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - VERT_TAPS
     - 8x8 front
     - 8x8 back
     - 16x16 front
     - 16x16 back
     - 32x32 front
     - 32x32 back
   * - 2
     - 120
     - 256
     - 368
     - 1024
     - 1248
     - 4096
   * - 4
     - 120
     - 128
     - 368
     - 512
     - 1248
     - 2048
   * - 8
     - 60
     - 64
     - 184
     - 256
     - 624
     - 1024

The 16x16 target of 600 cycles leaves 88 cycles a block for gaps at
``VERT_TAPS`` 4, and back-to-back 16x16 jobs on alternate windows run with no
gap (512 cycles a block in ``test=workload``). At ``VERT_TAPS`` 8, 8x8 jobs are
held to at most 82 cycles a block by the two result slots and the 43 cycles that
the decision unit takes to cost a job. At ``VERT_TAPS`` 2 a 16x16 block takes over 1,024 cycles and
misses the target.

The back end may start a pass once its rows 0 to 7 are complete. From then on
it reads row ``r`` first at back-end cycle ``r`` (for ``r < 8``) or ``8*(r-7)+7``,
while the front end completes row ``r`` about ``4*(r+1)`` cycles after the pass
began, plus the lane latency. The front end gains four cycles a row, so every
row is complete before its first read, and a read and a write never meet on
one address. Because the front end of pass ``s+1`` runs while the back end reads
pass ``s``, the back end finds the next pass ready whenever
``4*(N+7) <= 8*N*PH``, which holds for every block size.

Jobs on alternate windows overlap in the same way across job boundaries. A job
whose window was just refilled waits for the 400 beats of its fill.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 52

   * - memory
     - macro
     - count
     - organisation
   * - reference windows
     - fakeram_256x128
     - 4
     - window ``w`` bank ``b`` is SRAM ``2w+b``; bank 0 holds the even 16-pixel
       groups of each row (three words a row, 240 words), bank 1 the odd groups
       (two words a row, 160 words)
   * - source buffers
     - fakeram_256x128
     - 2
     - one 64x64 superblock each, four words a row (256 words)
   * - transpose buffers
     - fakeregfile_128x64
     - 3 (6 at ``VERT_TAPS`` 8)
     - one a horizontal kernel, two halves of 64 row words, one write and one
       read a cycle

A segment of 11 pixels (15 at ``VERT_TAPS`` 8) always lies within two adjacent
16-pixel groups, one even and one odd, so one read of both banks returns it.
A strip has at most 39 rows, which fit in a half of 64 words.

A window or source buffer has one SRAM port, shared by its fill and its
reader. A fill writes only an empty buffer and a job reads only full or
retiring buffers, so the two never meet. Each 256x128 SRAM has its own clock
gate, opened while its buffer is filling or read.

The shipped Verilog model of fakeregfile_128x64 has ports that differ from its
Liberty and LEF views, so the project's own model stands in for simulation.
Both SRAM views are typical only, and their timing carries a 10% derate on top
of the 5% OCV.

Resets
------

Both resets are synchronized by two flip-flops without reset. A reset asserted
or released at any time reaches the synchronizer output after two or three
edges of its clock, and the domain is in reset from that cycle. Every clock gate opens while
its domain's synchronized reset is high, so the gated registers see the reset
edge at the next rising edge, and the enable register beside each gate clears
at the same edge.

The minimum of ``rst_n`` is eight ``clk`` cycles. Three cycles carry the
assertion through the synchronizer, one opens the gates, and one resets every
register, gated or not. The rest is margin for a release that falls near a clock
edge. The ring side of a crossing that was in progress holds its request and
data, so after ``rst_n`` the ``clk`` side repeats, with the same data, a request
that ``rst`` cut before its write or read edge. A request already performed is
not repeated.

The minimum of ``ring_rst_n`` is four ``ring_clk`` cycles, three for the
synchronizer and one to clear the node. The ``clk`` side synchronizes
``ring_rst_n`` as well and holds its half of the crossing cleared while it is
low, so a ring request flip-flop that powers up at 1 is never taken as a write.
This holds whichever reset ends first.

Modes and test
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - mode
     - ``clk``
     - ``ring_clk``
     - conditions
   * - func
     - 889 ps
     - 10 ns, asynchronous
     - ``scan_en`` 0, ``scan_mode`` 0
   * - shift
     - 5 ns
     - 5 ns
     - ``scan_en`` 1, ``scan_mode`` 1, every clock gate open

Every register is a scan flip-flop after synthesis. There are 32 chains of at
most 500 flip-flops, stitched in placement order, and within a chain the
registers of one clock gate follow each other. The chains are stitched before
the tree stage copies the gates, so a chain can run across copies of one gate,
which are balanced apart (471 such hops in trial ct8, against 109 between
gates). The tree balances gated
branches against each other only coarsely, so each hop between them needs
hold buffers (1,708 of run r09's 2,986 hold buffers drove scan inputs, with
chains in placement order alone). Chains 30 and 31 hold the
``ring_clk`` registers, so no chain crosses clocks, and no chain ends on the
first stage of a synchronizer. The ASAP7 scan flip-flop has only an inverting
output, so the chains invert at every stage. ``scan_mode`` drives the test
enable of every clock gate.

Filter path stages
------------------

The slack-spread check groups register-to-register paths by the registers
below. Cycle ``m`` is the cycle of the reference read request, and cycle ``n``
the cycle that issues tap 0 of an output row.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - cycle
     - registers
     - logic in front of them
   * - m+1
     - ``sram_rd_en``, ``sram_rd_addr_even``, ``sram_rd_addr_odd``,
       ``request_*``
     - window row from the block's first window row and the strip row,
       then the bank addresses from the window row and column
   * - m+2
     - ``read_valid``, ``read_window``, ``read_odd_first``, ``read_offset``,
       ``read_tag``
     - none, the request is held beside the SRAM read, so the spread check
       leaves these out
   * - m+3
     - ``pair_q``, ``pair_offset``, ``pair_tag``
     - SRAM read data, window select and group order
   * - m+4
     - ``seg_pixels``, ``seg_tag``, ``seg_valid``
     - 16-way byte aligner in four shift stages
   * - m+5
     - lane ``digits``, ``taps``; lane control ``tag``, ``column``
     - segment load with the Booth recoding of each pixel, coefficient load
   * - m+6 to m+9
     - lane ``tree_rows``; lane control ``tree_column``, ``tree_tag``
     - column select, eight products from the Booth digits and the first
       adder levels
   * - m+7 to m+10
     - lane ``sample``; lane control ``write_field``, ``write_tag``,
       ``write_valid``
     - last three carry-save levels and a 19-bit Kogge-Stone add, then the
       buffer write
   * - n+1
     - engine ``booth_one``, ``booth_two``, ``booth_negative``, ``booth_sign``,
       ``read_valid``, ``read_first``, ``read_last``
     - tap select and Booth recoding of the coefficient, beside the buffer read
   * - n+2 to n+9
     - engine ``lane_tree[j].accum_sum``, ``lane_tree[j].accum_carry``
     - buffer read data, Booth partial products and the 7:2 carry-save
       compression into the accumulator
   * - n+9
     - engine ``source_local``
     - none, ``src_pixels`` from the source select over wire and buffers, so
       the spread check leaves it out
   * - n+10
     - engine ``residual``, ``res_valid``
     - the carry-propagate add for the clip flags, beside a carry-save level
       that folds ``source_local`` in and a second add, then a three-way select

Synthesis names some of these registers after the net they drive, so
``tree_rows`` appears as ``level[5].operand`` and ``residual`` as ``res_row``
in the netlist.

Stage budget
------------

Run r12 left the stages between +155.5 ps (m+7) and +364.7 ps (m+1) at SS
with sign-off parasitics, against a spread of at most 120 ps. Its stage table
put three adders in series where one or two were needed (the lane's
19-bit add, the residual's add and subtraction) and left the read address
stage with six gates after a copy register in the sequencer. Logic now moves
so that both ends of the range close in, with the stage count, the nine
cycles of vertical latency and the port behaviour unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 36 13 13 14 14

   * - stage
     - change
     - r12 placed
     - r12 routed
     - expected placed
     - expected routed
   * - m+1
     - takes the 7-bit add of the window row (first row plus strip row) from
       the sequencer, which drops its row counter
     - +355.0
     - +364.7
     - +351
     - +283
   * - m+3
     - none
     - +165.8
     - +200.8
     - +165
     - +215
   * - m+4
     - none
     - +435.5
     - +285.6
     - +435
     - +285
   * - m+5
     - takes the Booth recoding of the window pixels from m+6
     - +375.1
     - +306.8
     - +320
     - +260
   * - m+6
     - starts from the Booth digits
     - +148.3
     - +200.2
     - +200
     - +225
   * - m+7
     - final add as a Kogge-Stone prefix of five levels, its level wires
       kept through synthesis
     - +148.0
     - +155.5
     - +240
     - +250
   * - n+1
     - none
     - +156.5
     - +198.7
     - +155
     - +215
   * - n+2
     - none
     - +152.1
     - +199.8
     - +150
     - +215
   * - n+10
     - add and subtraction side by side, clip as a select
     - +158.3
     - +178.5
     - +170
     - +215

The placed figures are from global routing with estimated parasitics, the
routed ones from sign-off extraction. The lane write path of run r12 spends
426 ps after its first carry-save level (twelve cells, all SLVT, with about
18 ps of wire, the last two carry-save levels included), where five prefix
levels and the sum take about 200 ps. The residual path spends about 520 ps
in twelve cells for add, clip and subtraction in series; both of its adds
are written as plain sums, so synthesis chooses their structure and the
expected gain is only the subtraction taken off the path. The 7-bit add of
the window row enters the bank address path (``ref_rd_row`` to
``sram_rd_addr_even``, +392.6 ps routed and +461.4 ps placed in run r12),
not the stage's worst path (``ref_rd_valid`` to ``request_odd_first``,
+364.7 ps routed), so with about 110 ps for the add the stage ends near
+283 ps routed.

The lane load path of run r12 is all RVT and mostly wire from the aligner to
the lanes, so the leakage recovery could not bring it under +306.8 ps. The
Booth recoding of the window pixels (about 90 ps in front of the first
carry-save level in the lane tree stage) moves in front of it, so the lane
holds each pixel as four digits and the top bit (13 bits a pixel, 143 for
the eleven pixels, against 88 window bits and 40 copies before).

The swap stage then sets the window (Flow stages). Its floor rises from 200
to 215 ps, so the stages that routing leaves under it end near +215 ps, and
the leakage recovery above 250 ps brings m+4 and m+5 down as far as their
thresholds allow (m+4 +285.6 ps in run r12). The expected window is +215 to
about +286 ps, a spread of about 71 ps, with 49 ps left for the difference
between placement and routing. The stages that start at a macro (m+3 at the
SRAMs, n+2 at the register files) reached only +196.6 and +141.3 ps under a
200 ps floor in run r11; if they stay near +200 ps the spread is about 86 ps.

A first build of the change (synthesis to the clock tree, without the
recoding move and with the prefix written as a function) showed that
synthesis had rebuilt the lane's add into twelve cells again, as in run r12,
once its own delay estimate met the period, and the lane write stage kept
+75.8 ps at the clock tree against +148.0 ps in run r12 on another
placement. The prefix levels are now kept wires.

Run r13 built the change at a placement density of 0.70 (Flow stages). At
SS with sign-off parasitics its stages ended as follows, against run r12:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - stage
     - r12
     - r13
     - worst path in r13
   * - m+1 read address
     - +364.7
     - +259.3
     - ``ref_rd_row0`` to ``sram_rd_addr_even``, the moved add
   * - m+3 read data
     - +200.8
     - +173.1
     - SRAM read data to ``pair_q``, all SLVT
   * - m+4 segment
     - +285.6
     - +244.8
     - aligner
   * - m+5 lane load
     - +306.8
     - +217.8
     - ``seg_pixels`` to ``digits``, with the recoding
   * - m+6 lane tree
     - +200.2
     - +189.4
     - ``digits`` to ``level[5].operand``
   * - m+7 lane write
     - +155.5
     - +224.6
     - ``level[5].operand`` to ``sample``
   * - n+1 engine read
     - +198.7
     - +215.6
     - ``tap_index`` to ``booth_one``
   * - n+2 engine accumulate
     - +199.8
     - +212.4
     - register file to ``accum_sum``
   * - n+10 engine residual
     - +178.5
     - +128.5
     - ``src_pixels`` to ``res_row``

The spread fell from 209.2 to 130.8 ps, 10.8 ps over the target. The lane
write stage gained 69 ps and left the lower end. The residual stage became
the lower end instead: folding the source pixel into the add put the
``src_pixels`` broadcast from the source select to the nine engines (about
90 ps of buffered wire) at the head of the longest path, where before the
subtraction came last, and with every cell at SLVT the stage keeps +128.5 ps.
The read address stage is the upper end at +259.3 ps, now on the moved add,
whose cells the leakage recovery could not slow further. Closing the last
10.8 ps needs the source pixels registered beside each engine before the
residual's cycle (``src_pixels`` holds a row from cycle ``n+2``), or the
subtraction back after the add in carry-select form. Neither has been built.

The buffer read to accumulator stage has no register after the SRAM, and
carries the 218 ps clock-to-output of the register file with its 10% derate.
Its logic is Booth digit selection and four full-adder levels.

The source pixels are now registered beside each engine (``source_local``,
``32*SP`` bits an engine, loaded at every edge), so the broadcast ends on a
register and the residual stage starts at one. ``src_pixels`` holds a row a
cycle before each residual write (Internal interfaces), so the latency,
``res_row`` and the port behaviour are unchanged. The broadcast becomes a
stage of wire and buffers alone, which the spread check leaves out. The
two engines on one ``src_pixels`` copy run on different back-end gates, so
their copies stay apart, and ``(* keep *)`` holds them apart where two
engines share a clock. The copies add 288 flip-flops at
``VERT_TAPS`` 4 (576 at 8). The placed figures of run r13 are at density
0.70 with ideal clocks, its routed ones from sign-off extraction:

.. list-table::
   :header-rows: 1
   :widths: 10 36 13 13 14 14

   * - stage
     - change
     - r13 placed
     - r13 routed
     - expected placed
     - expected routed
   * - n+10
     - starts at ``source_local`` beside the engine, without the broadcast
     - +127.3
     - +128.5
     - +205
     - +205
   * - m+3
     - none, SRAM read data to ``pair_q``, all SLVT
     - +226.4
     - +173.1
     - +225
     - +173
   * - m+1
     - none
     - +375.2
     - +259.3
     - +375
     - +259

The residual path keeps its thirteen SLVT cells and gains most of the 90 ps
of broadcast, less the short wire from the copy to the fold. The read data
stage then sets the lower end at routing, and the expected spread is 86.2 ps,
from +173.1 ps (m+3) to +259.3 ps (m+1). At placement the accumulate stage
(n+2) stays the lowest, at +63.6 ps in run r13, which the swap stage brought
to +212.4 ps.

Run r14 built it. At SS with sign-off parasitics the residual stage ended at
+214.9 ps (r13: +128.5 ps) and the read data stage set the lower end as
expected, but 11.3 ps under r13's figure, at +161.8 ps. The upper end was not
the read address stage (+268.3 ps) but the lane load stage at +295.3 ps
(r13: +217.8 ps), all RVT after the leakage recovery, whose segment
registers and lanes the placer put side by side. The spread is 133.5 ps
(runs/r14_final_vt4.rst). Both ends now come from the placement of the
reference read: about 150 um of wire from the window SRAMs' read-data pins
at one end, and a short segment wire to the lanes at the other. Closing the
target needs the reference read placed beside the SRAM pin edges, which the
placer's regions do not support beside the SRAM row's channel blockages.

Engine accumulate stage after release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (run r16) lifted the read data stage to +356.2 ps, and the
engine accumulate stage (n+2) became the low end at +190.5 ps, against the
lane load stage's +361.4 ps at the top (spread 170.9 ps). Its worst path
starts at a register file's read-data pin, which drives 33 loads in three
engines on one net (39.7 fF): 110.0 ps of wire to the first gate's input at
SS with sign-off parasitics, and the read clock 7.9 ps after the engines'
capture clock. The plan for release 1.3 lifts n+2 at those two causes and
leaves the rest of the stage table as it is.

The figures of r16 that bound it, at SS (tree stage: placement parasitics
before the swap; routed: the swap stage's own extraction before the swaps;
sign-off: the final layout):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - path
     - tree stage
     - routed
     - sign-off
   * - n+2 engine accumulate
     - +136.5
     - +97.6
     - +190.5
   * - n+1 engine read
     - +119.8
     - +88.2
     - +245.1
   * - into the register files' read address and enable, kernels 0, 1, 2
     - +172.0, +278.3, +295.8
     -
     -
   * - into the register files' write pins, kernels 0, 1, 2
     - +479.2, +416.7, +332.4
     -
     -

The address, enable and write figures are those that ``clock_macros`` reads
with the tree built and before the balance; the lowest of each register file
sets how much earlier its read clock may come.

1. The read data driven per engine (``flow/rdata_buffer.tcl``, in the tree
   stage before the tree is built): each read-data net of a register file
   gets one BUFx4f for each engine that it loads, at the centre of that
   engine's loads, found by query. The register file's pin then drives three
   buffer inputs (0.54 fF each) and the wire to them. Nothing is taken from
   another path, and the tree is unchanged. Expected: 0 to 5 ps at the tree
   stage, whose estimate takes the average layer's resistance over a Steiner
   tree, and 25 ps or more with routed parasitics, where most of the 110.0 ps
   is the 33 loads' capacitance at the far end of M2 and M3 wire.
2. The read clock earlier: with the read data buffered, n+2 reaches the swap
   stage's floor (245 ps) at sign-off if the read clock comes 10 to 30 ps
   earlier than in r16, where the register files' clocks came 56 to 82 ps
   before the registers' mean at the tree stage. The margins kept in the tree
   stage's estimate: at least 100 ps into the read address and enable (as
   ``clock_macros`` keeps), which allows kernel 0's read clock 72 ps and the
   others more, at least 200 ps into the write pins, and n+1 no lower than
   r16's +119.8 ps. Hold at the write pins can only gain from an earlier
   write clock; hold from the read data into the engines loses what the
   read clock gains, against about 200 ps of margin at FF.
3. The trunk unchanged for the registers: the register-file gates leave the
   first trunk level for a branch of their own (Clock tree), so that no
   trunk net that the registers' clocks pass through drives a gate's wire.

The register files' supply (Power grid) is the third change of release 1.3;
it moves no cell.

The trials (runs/r17t_trials_vt4.rst) measured the first two on r16's
placement. The buffers alone left the tree stage as it was and gave n+2
+1.0 ps in the placement estimate and +24.5 ps in a global-route estimate.
With the branch from the top trunk level's input (trial t26g4) the read
clocks came at 210.2, 214.7 and 227.9 ps with the tree built, 68 to 90 ps
earlier than r16's, more than the 10 to 30 ps asked for, within the margins:
+111.3 ps into kernel 0's enable, at least +264.2 ps into the write pins. n+2
rose to +181.0 ps at the tree stage and n+1 stayed at +120.0 ps; the mean
insertion rose by 4.6 ps (Clock tree).

Clock schedule for release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 (run r17) ended with a spread of 189.3 ps between the residual
stage (n+10, +191.1 ps, every cell SLVT) and the lane load stage (m+5,
+380.4 ps, every cell RVT after the recovery). Neither end can be moved by
the swap stage, and both lie on a register boundary whose other side has
slack to spare. Release 1.4 moves the clocks of those boundary registers
(Clock tree, Clock schedule) and leaves the logic as it is.

The plan was made on the placement that the release commit builds, since
synthesis is now repeatable at any checkout path (trial p0: the tree stage
of main's own placement without a schedule, read at SS in the placement
estimate). Its stage table beside run r17's:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - stage
     - r17 tree stage
     - r17 sign-off
     - p0 tree stage
   * - m+1 read address
     - +351.9
     - +282.9
     - +301.9
   * - m+3 read data
     - +311.0
     - +321.6
     - +271.2
   * - m+4 segment
     - +364.7
     - +330.5
     - +361.1
   * - m+5 lane load
     - +416.8
     - +380.4
     - +408.6
   * - m+6 lane tree
     - +213.6
     - +245.0
     - +210.1
   * - m+7 lane write
     - +308.6
     - +270.8
     - +308.1
   * - n+1 engine read
     - +154.7
     - +241.0
     - +120.9
   * - n+2 engine accumulate
     - +168.7
     - +245.0
     - +161.3
   * - n+10 engine residual
     - +200.9
     - +191.1
     - +169.9

From the tree stage to sign-off, r17's stages moved in three ways. The swap
stage raised m+6, n+1 and n+2 to its floor (n+1 by 86.3 ps, the largest
raise). The recovery lowered the stages whose cells could go slower, and
left m+4 and m+5 about 35 ps under their tree-stage figures once their cells
were RVT. The residual stage, all SLVT, lost 9.8 ps, and the read data
stage, which starts at the SRAMs, gained 10.6 ps. The sign-off spread is
predicted from a tree-stage table by the same rules: the top is the highest
of m+1, m+4, m+5 and m+7 less 35 ps, n+10 loses 10 ps and m+3 gains 10 ps,
and m+6, n+1 and n+2 reach the floor if it lies within 90 ps of their
tree-stage figure. The swap stage sets its floor 110 ps under the top that
it measures (Flow stages), so the predicted spread is the top less the lower
of the floor and n+10, and a trial is routed only when it is at most 110 ps
(the 120 ps limit less a margin of 10 ps for the ECO's routing) with every
raise within reach. For p0 it is 213.7 ps (m+5 +373.6 against n+10
+159.9), and n+1 would need a raise of 142.7 ps.

Each register group on a boundary has a stage that ends at it and paths
that start from it. In p0, at SS (setup) and FF (hold, after the tree
stage's repair):

.. list-table::
   :header-rows: 1
   :widths: 18 10 18 18 22 14

   * - registers
     - count
     - setup into them
     - setup out of them
     - worst hold in, out at FF
     - offset
   * - ``pair_offset`` (m+3)
     - 55
     - +545.5 (m+3)
     - +361.1 (m+4)
     - +27.2, +19.3 (own loop)
     - +40 ps
   * - ``seg_pixels`` (m+4)
     - 88
     - +361.1 (m+4)
     - +408.6 (m+5)
     - +35.1, +11.2
     - none
   * - lane ``digits`` (m+5)
     - 429
     - +408.6 (m+5)
     - +210.1 (m+6)
     - +14.8 (own loop), +12.6
     - -70 ps
   * - lane ``taps`` (m+5)
     - 216
     - +505.0 (m+5)
     - +234.8 (m+6)
     - +35.6, +13.8
     - none
   * - ``level[5].operand`` (m+6)
     - 324
     - +210.1 (m+6)
     - +308.1 (m+7)
     - +44.2, +10.3
     - none
   * - ``lane_tree[j].accum_*`` (n+2)
     - 1476
     - +161.3 (n+2)
     - +169.9 (n+10)
     - +29.0, +10.3
     - none
   * - ``res_row`` (n+10)
     - 324
     - +169.9 (n+10)
     - +114.3 (SATD transform)
     - +23.1, +10.0
     - +45 ps

Offsets count from the balance target at SS, positive for a later clock.
With them the stages become, at the tree stage, m+4 +321.1 ps (its worst
path starts at ``pair_offset``; from ``pair_q`` it keeps +423.3), m+5
+338.6, m+6 +234.8 (now from ``taps``), n+10 +214.9, and the rest as in p0.
The predicted top is m+5 at +303.6 ps, the floor +193.6 ps, n+10 +204.9 ps,
so the predicted spread is 110.0 ps, with raises of 72.7 ps (n+1) and
32.3 ps (n+2). ``taps`` keeps its clock, because its paths into the engines'
``booth_two`` (+13.8 ps of hold at FF) end on n+1, whose hold buffers would
lengthen the lowest stage. ``seg_pixels`` keeps its clock, since m+4 and m+5
would trade the same slack.

The offsets are paid for as follows, and each payer keeps a stated margin:

* ``res_row`` later: the path into the SATD transform keeps +69.3 ps at the
  tree stage, above the swap stage's setup margin (25 ps), which can raise it.
  Hold into ``res_row`` from ``accum_done`` (+23.1 ps at FF) loses about
  31 ps at FF and is repaired by the tree stage.
* ``digits`` earlier: hold from ``digits`` into ``level[5].operand`` loses
  about 49 ps at FF; the repair's buffers land on m+6 endpoints, which keep
  +280.1 ps from ``digits`` and +234.8 ps from ``taps`` before the raise.
* ``pair_offset`` later: its inbound paths keep +505 ps; hold into it from
  ``read_valid`` loses about 28 ps at FF.
* The gates of the earlier group: a copy of the front-end gate clocked two
  trunk levels higher takes about 90 ps off its enable path, which kept
  +195.5 ps in p0; every clock gate's enable must keep at least the tree
  stage's minimum (CLOCK_GATE_ENABLE_MIN).
* Scan: in shift mode a chain hop between a scheduled and an unscheduled
  register sees the offset as skew; the flow repairs shift-mode hold with
  the scan enable left free, and sign-off times both modes.
* Hold at FF in general: the tree stage's repair count is judged beside p0's
  2,353 buffers and r17's 1,354.

Fixed, with the reason: the port registers (port skew, limit 44.45 ps), the
SRAMs' and register files' clock pins (the macros' own read stages and the
register files' branch), the ring clock's registers (another clock), and
the register-file gates. The mean insertion may rise by at most the largest
later offset (45 ps), and every clock pin must stay under 60 ps.

A second schedule is judged only if the first misses the prediction, and it
is planned from the first one's tables.

Trial p1 built the plan on p0's placement: the copies two trunk levels up
put the lane ``digits`` 73.8 ps ahead of the target, the later groups came
46.2 and 46.8 ps after it, and the tree stage read m+4 +314.2, m+5 +308.1,
n+1 +172.4 and n+10 +238.8 ps, a predicted spread of 110.0 ps. The release
clone's netlist, however, differs from main's (synthesis follows the
checkout's path), and on its placement the same schedule stopped the tree
stage at the split, with three copies on one trunk3 repeater's net. On that
placement (runs/r18t_trials_vt4.rst) the copies one trunk level up (trial
q1) passed, gave the earlier group 36.8 ps, and left m+5 at +354.2 and
n+10 at +249.8 ps, again a predicted 110.0 ps: the residual stage's later
clock, not the lane load stage's earlier one, now carries most of the
prediction, and the top is m+5 at about +319 ps with m+3 close behind. The
release run r18 uses q1's form.

Run r18 placed differently again (global placement followed the tools'
environment, Flow stages, Repeatable build), and its own tree stage gave
the earlier group 46.6 ps and the later ones 41.5 and 46.7 ps, with a
predicted spread of 110.0 ps. The
swap stage's probe read the top at +324.4 ps (m+5) and set the floor at
+214.4 ps, and at sign-off the stages lie between +214.4 ps (n+2) and
+324.4 ps (m+5), a spread of 110.0 ps (runs/r18_final_vt4.rst).

Clock plan for release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

Written before the trials of release 1.5, from run r18's tree-stage
database (SS and FF with placement parasitics) and its hold table. The
schedule of release 1.4 stays (``pair_offset`` +40, ``digits`` -70,
``res_row`` +45 ps); three costs of it are taken at their causes.

*Stream inputs.* r18 put 1,529 of its 2,606 tree-stage hold buffers on the
stream inputs. Their input delays count from the reference pin that the
sign-off's ``at_mean_arrival`` picks (an engine register, 393.9 ps at SS,
265.9 ps at FF). Against it the capture registers stood as follows:

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - registers (r18, tree stage)
     - count
     - SS, ps from the reference
     - FF, ps from the reference
   * - ``u_fill/ref_stage_data``, ``src_stage_data``
     - 256
     - +7.6 to +22.8 (mean +14.4)
     - +5.1 to +11.6 (mean +6.3)
   * - ``u_sequencer/queue_head``, ``queue_next``
     - 132
     - +35.9 to +48.4 (mean +42.5)
     - +21.7 to +31.8 (mean +27.0)

The hold check at the fill registers counts 49.8 ps of clock skew at FF
(median of the stream-input group in the hold table of trial q1, r18's
placement): the launch is the reference pin's early clock and the capture
the register's late clock, each with the SDC's 5% derate over the part of
the tree that they do not share, which is all but the root; of the 49.8 ps
only about 6 ps is the registers' own lateness. The data path from the port
about covers the register's hold time (the table's slack without buffers,
-67.8 ps in the flow's view with its 20 ps input margin, leaves +2.0 ps for
the two together). To keep the repair's 10 ps margin without a buffer, a
capture register would have to be clocked some 58 ps earlier at FF, about
85 ps at SS, which is far beyond the port-skew window (44.45 ps at SS, and
the swap stage's own 34 ps). The goal of a tenth of r18's buffers is
therefore not expected; what a clock within the window gives is measured:

* The stream group (``CLOCK_SCHEDULE_STREAM``, ``flow/schedule_groups.tcl``)
  is the set of registers whose D pin a stream input reaches through
  buffers and inverters only: the 256 fill stage registers. They move to
  copies of their gates, one trunk level up, as an earlier group does, and
  are balanced to the target plus the group's offset.
* The queue registers stay: they are ungated, and job_valid's paths into
  ``queue_next`` are the block's worst setup (+41.5 ps at sign-off in r18),
  which an earlier capture clock would take.
* What pays: the fill stage registers' paths into the write registers
  (``ref_wr_data``, ``src_wr_data``), which stay at the target: r18 read
  their hold at FF at +10.3 ps worst, +21.5 ps median, so about 11 ps at FF
  above the tree stage's 10 ps repair margin, some 16 ps at SS, comes free,
  less what the copies lose of the shared clock path. The write registers'
  paths into the SRAMs' ``wd_in`` (r18's worst hold, +8.0 ps at FF at
  sign-off) do not change, since the write registers keep their clock.
  Setup from the ports into the fill stage registers has no logic on it.
  Port skew: an offset of -15 or -30 ps from the balance target puts the
  group 10 to 25 ps before the mean at SS, inside both windows.
* Trials: T1 at -15 ps (the free margin), T2 at -30 ps (within the swap
  stage's port-skew target), both with the scan order and leaf cell below.

*Scan order.* 823 of r18's 990 hold buffers on scan inputs stood on hops
between registers of one gate's branch, where a scheduled group meets the
gate's other registers, and 113 on the hops from the scan_in ports. The
stitch (``flow/scan_stitch.tcl``) now keys each stretch of a chain by gate
and schedule group, and runs the stretches from the latest offset to the
earliest, so that a hop inside a chain goes from a later clock to an
earlier one. A chain starts at an unscheduled register (a later group in
front moves behind one) and ends at an unscheduled register that is no
synchronizer's first stage, since the scan_out register counts among the
port registers. That leaves at most two hops a chain against the schedule
(into a later group, and out of the earlier group at the end). Chains stay
32, balanced, at most 500. Goal: under a quarter of r18's 990 (247).

*Clock tree cost.* At r18's tree stage (``flow/trials/clock_power.tcl``, TT,
OpenSTA's instance power without the bench's activity, so a comparison
between trials only) the clk tree had 1,364 cells and 16.9 mW, of which the
schedule's were 329 cells and 2.13 mW:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12

   * - cells of the schedule (r18, tree stage)
     - count
     - mW
   * - later groups' leaves (BUFx12)
     - 96
     - 1.00
   * - balance buffers below only scheduled registers
     - 192
     - 0.53
   * - the copies' leaf, middle and driver levels
     - 37
     - 0.56
   * - gate copies
     - 4
     - 0.03

A later group's leaf drives 3.4 registers on average (324 ``res_row`` and
55 ``pair_offset`` registers on 96 leaves), with the cell of a shared leaf
that serves up to 24. ``CLOCK_SCHEDULE_LEAF_CELL`` gives them
BUFx4f_ASAP7_75t_SL, which draws less power and gives more of the offset
itself, so that fewer balance buffers follow. The copies and their levels
remain (they give the earlier group its offset), and so do the balance
buffers that the later offsets still need.

*Judging.* Each trial at the tree stage (``flow/trials/judge_tree.sh``): the
stage table with the predicted spread (rule above; r18: 110.0 ps), the tree
table, the clock-power table and the hold buffers by group (r18: 2,606;
1,529 stream inputs, 990 scan inputs). T0 is the scan order alone. A trial
is routed only at a predicted spread of at most 110 ps. The release takes
the trial with the fewest hold buffers among those that meet the
prediction, with the port registers within 40 ps of the mean at the tree
stage.

The trials (runs/r19t_trials_vt4.rst) gave:

* The stream group cannot be clocked a trunk level earlier: the fill gate's
  enable is timed against the gate's clock, and in T1 (-15 ps) and T2
  (-30 ps) the copies kept +30.4 and +11.7 ps of it, so the tree stage
  stopped on its enable check (50 ps). The release keeps the stream
  registers on their gates (``CLOCK_SCHEDULE_STREAM`` empty). T0, without
  the group, read 893 hold buffers on stream inputs (r18: 1,529) on its
  own placement.
* The scan order by gate and group took the scan-input hold buffers from
  990 to 747 (T0). Stitching again after the tree with each leaf's
  registers together (t4) took them to 463, but its scan wires loaded the
  engines' functional outputs and n+10 fell by 134 ps, so it is not used.
* The leaf cell for later groups: T3 stopped on a register-file gate's
  enable on its own placement (50.0 ps); on r19b's placement (t6 against
  t5) it saved 0.63 mW of the clk tree's 17.18 mW in the trial table, with
  the later groups 3.3 and 3.5 ps less late. It is not in release 1.5,
  whose config was committed before it was measured.
* T0 met the prediction (110.0 ps) with its port registers up to 53.9 ps
  from the mean at the tree stage (r18: 52.0 ps), above the 40 ps that the
  rule above asked. The release's own placement (r19b, with the sweep
  fixed) put them up to 70.6 ps from it, and the tree stage now moves late
  ungated port registers higher up (Clock tree, Late port registers):
  34.6 ps in t5 and in run r19.
* r19's tree stage predicts 126.1 ps by the rule, with n+10 the low end,
  which the rule holds at its routed figure since r17's residual stage was
  all SLVT. r19's residual paths hold 6 or 7 RVT cells of 9 to 11, which
  the swap stage's raise reaches; counted like n+1 and n+2 the prediction
  is 110.0 ps. The release was routed on that reading, against the rule
  as written.

Sizes
-----

At ``VERT_TAPS`` 4 the first synthesis gave 84,666 cells, of which 77,695 are
logic cells, 8,728 flip-flops and 10,703 um2 of cell area (run r01). The nine
engines take about 33,000 cells, the nine SATD units 15,000, the three
horizontal lanes 14,000 and the decision unit 12,000. ASAP7 has no enable
flip-flop, so each held register bit costs a multiplexer as well. ``VERT_TAPS``
2 gives 72,240 cells and misses the throughput target, and ``VERT_TAPS`` 8 gives
135,833 cells and twelve macros, over the ceiling of 100,000, so ``VERT_TAPS`` 4
is the only value that meets every target.

The duplicated registers raise this to 85,020 cells, 10,159 flip-flops and
10,956 um2 of cell area at synthesis (``make synth`` on the RTL after the
fanout change, no layout yet), against 84,115 cells, 8,882 flip-flops and
10,671 um2 for the RTL of run r09 by the same count, so the cell area is 2.7%
larger and utilization at the fixed outline rises by about the same share.
Counted the way the fanout check counts, ``back_coef[52]`` of that netlist
still drove 43 loads. Synthesis took the case table of the vertical kernels as
a ROM and moved the output registers into its read port, which ignores the
keep attribute, so bits 8 to 4 of taps 2 and 5 of the regular kernel, which are
equal at every phase, became one register that fed the three engines of that
kernel. The sequencer now selects the vertical kernels as an OR of one-hot
terms, which synthesis keeps as logic. That netlist has 84,836 cells, 10,168
flip-flops and 10,933 um2 of cell area (``make synth``, no layout yet). The
sequencer grows by 165 cells. The other units move by up to 83 cells each
although their RTL is unchanged, because synthesis maps every unit in an order
that depends on the names it generates for the others. Every ``back_coef``
register then drives at most 10 loads, and the worst register is
``u_decision/compare[18]`` with 30 (20 before). The layout adds one scan load
to every register.

The plan's estimate of about 50,000 placed cells was made before the units
were sized. With ``VERT_TAPS`` 4 and every unit at full size the design has
about 86,000 placed cells, and that is its planned size. The final layout of
run r09 holds 85,983 cells without taps, fillers and decaps:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - unit
     - cells
     - um2
   * - nine vertical engines
     - 31,882
     - 4,323.5
   * - nine SATD units
     - 14,034
     - 1,990.1
   * - three horizontal lanes
     - 12,086
     - 1,662.7
   * - decision
     - 9,840
     - 1,437.3
   * - repair, hold and port buffers
     - 6,488
     - 552.1
   * - sequencer
     - 3,343
     - 476.3
   * - reference read
     - 2,953
     - 368.8
   * - clock tree and gates
     - 1,922
     - 338.8
   * - fill unit
     - 1,438
     - 274.6
   * - result queue, ring node, source select and the rest
     - 1,997
     - 263.5

Floorplan
---------

The outline is fixed from the frozen RTL's synthesized area, so that standard
cells and macros fill 54% of the core at the floorplan, the figure that
OpenROAD's ``report_design_area`` gives, and the die is 1.6 times as wide as it
is tall. With the 10,703 um2 of cells of the first synthesis (run r01) and the
9,269.6 um2 of the nine macros, the core needs 36,986 um2. A margin of 2.16 um
on every side, whole rows of 0.27 um and whole sites of 0.054 um give a die of
248.832 um by 155.52 um (38,698 um2) and a core of 244.512 um by 151.2 um
(36,970 um2). The outline stays fixed, so later growth of the netlist shows as
a higher utilization.

The macros follow the data flow from west to east. The stream ports and the
fill unit are on the west edge, the window SRAMs and the reference read sit in
the west third, the lanes beside the reference read, the transpose buffers and
their engine groups across the middle, and the SATD units, the decision unit
and the result queue towards the result ports on the east edge.

The six 256x128 SRAMs (16.72 um by 84 um) stand in a row along the south edge
from the west corner, flush with the core's west and south edges. They form
three pairs, window 0, window 1 and the source buffers, and the two SRAMs of a
pair face a shared channel of 12 um with their pin edges, the western one in
R180 and the eastern one in MX. They are never turned by 90 degrees, because
their M4 pins would then run along M4 with the macro behind them. The flip top
to bottom puts the 128 read-data pins in the upper 37 um of each channel, next
to the open core above the row, and the write-data pins below them. Soft
placement blockages keep logic out of the channels, and each macro has a halo
of 2 um.

.. list-table::
   :header-rows: 1
   :widths: 26 16 18 40

   * - macro
     - x (um)
     - pin edge x (um)
     - pins, y (um)
   * - window 0, banks 0 and 1
     - 2.16, 30.88
     - 18.88, 30.88
     - read data 49.6 to 86.1, write data 10.4 to 47.0, address 5.8 to 7.8,
       clock and enables 2.6 to 3.2
   * - window 1, banks 0 and 1
     - 47.60, 76.32
     - 64.32, 76.32
     - as window 0
   * - source buffers 0 and 1
     - 93.04, 121.76
     - 109.76, 121.76
     - as window 0
   * - transpose buffer of kernel k (MY)
     - 63.29, 124.42, 185.54
     - 71.65, 132.78, 193.90
     - read data 105.0 to 114.1, write data 114.6 to 123.6, addresses 124.1
       to 126.3, mask 126.8 to 135.9

A bit of the reference read's pair register takes the same bit of all four
window SRAMs, so its inputs come from both window channels, 45.4 um apart. The
reference read is placed above the two channel mouths, between them, and its
longest read wire runs 37 um up a channel and about 25 um across. The lanes
take the segment from the reference read and write their buffer's pin edge.
The quarter of the core above the window SRAMs holds the reference read, the
lanes and the fill unit, so the buffer of kernel k stands at k + 1 quarters of
the core width, with its pin edge towards the quarter east of it, where the
three engines of that kernel read it. The source select sits east of the
source buffers, between them and the engines, and broadcasts ``src_pixels``
to all nine engines.

The plan was judged at placement (detailed placement, placement parasitics,
ideal clocks, SS) before routing, against run r14 with the SRAMs in R0 and MY.
The reach of a macro pin is the Manhattan distance to the farthest other pin
of its net (``flow/trials/macro_paths.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - macro path
     - reach mean / max, r14 (um)
     - reach mean / max, plan (um)
     - worst slack, r14 / plan (ps)
   * - window read data (m+3)
     - 156 / 220
     - 46 / 142
     - +182.6 / +333.8
   * - source read data
     - 29 / 37
     - 26 / 39
     - +350.7 / +403.7
   * - window write data
     - 57 / 124
     - 29 / 137
     - +367.6 / +204.1
   * - source write data
     - 59 / 109
     - 46 / 142
     - +493.3 / +368.0
   * - window address
     - 26 / 48
     - 67 / 111
     - +443.8 / +216.5
   * - transpose write data
     - 7 / 29
     - 6 / 15
     - +522.7 / +524.8
   * - transpose read address
     - 54 / 78
     - 45 / 98
     - +555.6 / +485.6
   * - transpose read data (n+2)
     - 51 / 86
     - 60 / 96
     - +89.7 / +89.7

The stage slack at placement of the plan (run r15's detailed placement) is
m+1 +362.1, m+3 +333.8, m+4 +377.8, m+5 +429.9, m+6 +249.6, m+7 +334.8, n+1
+176.9, n+2 +89.7 and n+10 +228.5 ps, against +273.8, +182.6, +371.3,
+355.0, +242.0, +275.5, +179.9, +89.7 and +194.0 ps in run r14. The read data stage gains about 150 ps, and the lane
load stage rises by 75 ps, because the lanes now lie beside the reference
read. The buffer read stage stays the lowest at placement, as in r14, and is
lifted later by the macros' early read clocks (Clock tree) and the swap
stage. Global placement keeps the three lanes together above the window SRAMs
rather than each beside its own buffer. The lanes' sample registers stand at
their buffer's pins, so the lane write stage (m+7, +334.8 ps at placement)
carries the distance to the buffers of kernels 1 and 2.

The write data now enters the lower half of each channel and the addresses
its far end, so those wires grew by up to 63 um. Both paths end at a macro
pin with over 200 ps of slack at placement with ideal clocks (197.9 ps at the
tree stage of trial ct8), and a longer wire adds hold margin at the
write-data pins.

The stream ports are on the west edge above the SRAM row, on M4 and M6, the result ports
on the east edge, and the ring, clock, reset and scan ports on the north edge.
The ``clk`` pin stands on the north edge above the mean position of the
``clk`` sinks after the first placement, and the root buffer of the tree
(BUFx16f) stands beside it. At the north-east corner, as in run r09, the port
drove 40 um of wire to the root, and three root pins missed the clock slew
limit at SS.

Power grid
----------

Rails run on M1 and M2 at the row pitch. M5 straps at 5.4 um gather them into
a mesh of M8 and M9 straps 1.6 um wide at 10.8 um, and the M9 straps are the
block's supply pins. The SRAMs' M4 supply pins join the M5 straps through a
macro grid. A register file's M4 supply pins span 8.26 um, which the core
grid's pairs at 5.4 um cross once or twice by position (run r16: once at the
kernel 0 file, where the supply drop's worst point sat), so each register
file is a macro grid of its own, with two M5 pairs 1.2 and 6.6 um from its
edge, joined to its M4 pins and to the M8 straps; the core grid's M5 straps
stop at its halo. ``flow/macro_straps.tcl`` stops the flow after the grid if
any macro has fewer than two M5 straps of a supply over its M4 pins. The grid
moves no cell: placement was identical with and without it
(runs/r17t_trials_vt4.rst). Signals use M2 to M7. Via arrays between M5 and M8 and between M8
and M9 have a cut pitch of 0.078 um and 0.114 um, which keeps the cuts at the
deck's spacing. The stacks from M5 to M8 have six rows of cuts, so their M6
pads are 444 nm tall (the deck allows 640) and the V6 pads enclose the end V7
cuts by 11 nm.

Clock tree
----------

The tree of ``clk`` is built by the flow level by level from the placed sinks
(``flow/clock_tree.tcl``), in SLVT cells, so that every register sees the same
levels below its gate. The tree builder of the flow makes only the tree of
``ring_clk``. Clock wires are estimated on M5, because the tree is routed on
the upper layers, and M5's 19 ohm/um bounds a clock net of far loads to about
100 um of wire at the 60 ps slew limit.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - level
     - cell
     - loads
   * - root
     - BUFx16f
     - beside the ``clk`` pin on the north edge; a BUFx24 repeater halfway to
       the top of the trunk where that lies over 55 um away
   * - trunk
     - BUFx24
     - the first level takes up to four gates, ungated heads or register-file
       gates within 50 um; each level above takes up to three within twice
       the span, until one buffer is left; a load over 55 um from its
       buffer takes a repeater halfway; the register-file gates then leave
       the first level for a branch of their own
   * - branch
     - BUFx12, BUFx24
     - a BUFx12 head beside the top trunk buffer, on its input net (below
       the root's repeater), driving the three register-file gates, with a
       BUFx24 repeater halfway to each gate over 55 um away
   * - gate
     - ICGx8DC
     - one copy of a register-group gate for each region of its registers
       within 80 um, each on the gate's enable and test enable, at the centre
       of its drivers; the ungated registers take a BUFx24 level here
   * - driver
     - BUFx24
     - up to six middle buffers within 50 um
   * - middle
     - BUFx16f
     - up to eight leaf buffers within 30 um, and for the ungated registers
       the SRAM gates
   * - leaf
     - BUFx12
     - up to 24 registers within 20 um

Each level groups the pins below it by halving them along the longer side of
their spread until a group meets its count and span, and puts a buffer at the
group's centre. The SRAM gates hang at the middle level, so that an SRAM's
clock pin comes about with the registers'. The register-file gates are
grouped into the first trunk level, so that the trunk is grouped as without
them, and then move to a branch of their own, whose head's input is the one
pin that the top trunk level's input net gains: no trunk net that the
registers' clocks pass through drives a gate's wire, and the buffers' read
clocks come early, which is the useful skew that their read stage (n+2)
needs, since it has no register after the macro. Up to run r16 they stayed
on the first trunk level, and their read clocks came 56 to 82 ps before the
registers' mean at the tree stage. On r16's placement the branch brought
them 131 to 143 ps before it (trial t26g4, runs/r17t_trials_vt4.rst): the
engine accumulate stage rose from +136.5 to +181.0 ps at the tree stage, the
engine read stage stayed at +120.0 ps, and the mean insertion rose by
4.6 ps, because the first-level net that lost the kernel 2 gate took a split
repeater to the configuration gate, whose group became the latest. The
head's input is the only load that the branch adds to the trunk: a head at
the gates' centre put 57 to 91 um of wire on the trunk net, and a head on
the next level down loaded the top trunk net over the split limit, and
either made every register 9 to 44 ps later. The head stands about 88 um
from the gates' centre and 78 to 152 um from the gates (r17: 87.5 to
148.7 um); the split upsizes it and adds a BUFx12 where its nets read over
50 ps, and the read clocks are expected at about 210 to 230 ps at SS with
the tree built in the estimate (t26g4: 210.2 to 227.9 ps; r17: 213.8 to
226.7 ps). Every macro gate drives only its macro's
clock pins and stands beside them as an ICGx8DC, the library's strongest gate
with the same pins and function (the RTL names ICGx2).

The copies of a gate keep the tree below every gate at three levels. The front-end gate's
and the back-end gates' registers span most of the block, and a single gate
needed the distribution below it that the trunk already makes above it: in
run r14 three to five tree-builder levels of fanout two and two split levels
below the gate, and three levels and up to two delay buffers above it, 12 to
14 levels in all and about 435 ps of insertion at SS. Each of those levels
cost 23 to 44 ps at SS with almost no wire. A copy of a gate a region keeps
three levels below every copy, and one trunk carries the clock across the
block for all groups. The expected insertion at SS in the placement estimate
is 305 to 360 ps by group for the tree alone. In the tree stage of run r15's
placement (trial ct8) the split added eight buffers, mostly repeaters below
the register-file gates (two 25 fF pins each, 66 ps), and the balance brought
every group to the decision gate's 403.9 ps; the mean insertion was 398.7 ps
against 434.0 ps for run r14, the worst port register 23.8 ps from the mean
(47.4 ps), and the hold repair inserted 1,647 buffers (1,971). A register sees
13 or 14 levels from the port, as in run r14 (12 to 14): the root, the
tree's repeater, two repeaters that the split adds on the root's path for
the nets read with 40% longer wires, four trunk levels and up to one more
repeater, the gate, three levels below it and up to two balance buffers. The
trunk takes about 220 ps to the first trunk level's inputs, about 45 ps a
level with its wire, so the levels are fewer below the gates but not in
all. The register files' clocks come 119 to 129 ps before the registers'
mean (run r12: 154 to 167 ps), and ``flow/clock_macros.tcl`` finds no delay
buffer to move their gates past, so the buffer read stage keeps about 30 ps
less useful skew than in run r12 and rests more on the swap stage.

Run r16 (release 1.2) built this tree on its own placement. At the tree
stage the balance brought every group to the decision gate's 412.1 ps, the
mean insertion was 411.8 ps (r14: 434.0 ps), the worst port register 40.0 ps
from the mean, the levels 13 to 15 from the port, and the hold repair
inserted 1,507 buffers (r14: 1,971). In its sign-off, with routed
parasitics, the mean arrival at SS is 371.2 ps (r14: 392.8 ps), the port
skew 28.9 ps, and no clock pin is over 60 ps at any corner (54.0 ps at SS,
at a register file's repeater). The register files' read clocks arrived
7.9 ps after the engines' capture clocks, so the buffer read stage ended at
+190.5 ps, the low end of the stage spread (runs/r16_final_vt4.rst).

Run r17 (release 1.3) built the tree with the register files' branch on its
own placement. At the tree stage the balance brought every group to the
decision gate's 402.2 ps, the mean insertion was 396.7 ps, the worst port
register 43.4 ps from the mean, the levels 13 to 14, the register files'
gates 113 to 123 ps before the mean, and the hold repair inserted 1,354
buffers. In its sign-off the mean arrival at SS is 357.9 ps, the port skew
34.6 ps, and no clock pin is over 60 ps at any corner (57.2 ps at SS, at
kernel 2's register-file read clock pin, at the end of the branch). The
engine accumulate stage ended at the swap stage's floor, +245.0 ps
(runs/r17_final_vt4.rst).

The SDC limits the slew on clock paths to 60 ps, and the tree is to meet it at
SS. The tree builder leaves long unbuffered branches (in run r08, 35 pins at SS
over the limit, most of them leaf-buffer inputs), so every clock net whose
loads see more than 50 ps in the estimate is split once the tree is built
(``flow/clock_split.tcl``). The estimate takes the 29 ohm/um that extraction
gave the routed clock nets of run r07. Nets are taken from the root down. A
net of more than four loads gets a BUFx12 at its loads' centre if its driver
stands far from them, and its loads are grouped within 30 um, each group of
two or more on a BUFx12 at its centre. A net of up to four loads gets a BUFx12
halfway to each far branch instead.

Each split buffer delays the registers below it against the rest of its
group, and the port budgets count from the mean arrival. A register therefore
takes at most two split buffers below its gate, and an ungated register at
most two below the root buffer. A buffer on the root's trunk delays every
register alike and is not counted. A net of few loads that drives only tree
buffers takes a repeater only while a level is left below it, so that the
nets of many loads nearer the registers keep theirs.

Once the split is placed, every clock net still over 50 ps takes one further
step per pass, and all clock nets are estimated afresh after each pass until
a pass changes nothing. The steps are, in order:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - driver
     - step
   * - ICGx2 gate
     - becomes an ICGx8DC
   * - ICGx8DC gate, root buffer
     - a BUFx16f halfway to its loads, for all of them
   * - BUFx12
     - becomes a BUFx16f
   * - trunk buffer of the tree built by level
     - once, a BUFx12 halfway to each group of its loads whose centre lies
       over 30 um away; it is never moved, since a moved trunk buffer
       lengthened its output and its copies loaded the net above (a trunk
       net reached 260.6 ps in trial ct7)
   * - buffer of up to four loads
     - moved once to halfway between its input's driver and its loads
   * - any other buffer
     - copied, the copy on the driver's input net and taking half the loads

A BUFx16f below a gate or the root delays the whole group alike, so it counts
as no level. The root buffer itself is never moved or copied, because in run
r13's first tree a copy of it at its loads put the ``clk`` port at 223 ps on
34 fF. The stage stops with an error naming every clock net still over 50 ps.
Run r11 showed why every net is estimated again: a copy of the fill tree's
root buffer loaded the fill gate, which the split did not look at again, and
the gate's output read 93.1 ps at SS on the routed layout. In run r12 every
clock pin of the routed layout was under 60 ps at every corner and mode
(56.9 ps at SS, register clock pins at most 44.0 ps).

Nets of few loads route longer than their estimate. In run r13, 8 of the 77
clock nets with at most four loads and over 30 um of estimated wire routed 1.2
to 1.9 times their estimated length around the SRAM row, and two tree-buffer
inputs reached 68.2 and 67.7 ps at SS on nets estimated at 47.6 and 39.3 ps.
One of them, ``clknet_0_clk_front``, detoured round ``g_src_sram[1]`` on M4.
Nets with more loads routed within 6% of their estimate. The split therefore
also estimates nets of few loads with 40% longer wires and reports those over
50 ps in that estimate, which it does not mend.

The read data of a macro starts a filter stage: the SRAMs' start the read
data stage (m+3), and the register files' start the engine accumulate stage
(n+2). The tree builder gives each macro's clock the registers' latency,
through delay buffers above the macro's gate and, for a register file whose
gate stood away from it, buffers below. In run r11 the register files were
clocked at 394 to 429 ps at SS, and the paths from them kept +141.3 ps where
every other path into the accumulators kept +240.4 ps. From run r12 the
register files' gates, like the SRAMs', stand beside their macros as
ICGx8DC cells, and after the tree is built each macro whose read paths keep
less than 250 ps in the estimate is clocked earlier (``flow/clock_macros.tcl``):
its read clock pin (an SRAM's ``clk``, a register file's ``rclk``) hangs on
the gate's output, and the gate's clock input moves up past the tree
builder's delay buffers, never past a buffer of the tree itself. Up to run
r14 a register file's ``wclk`` stayed on the buffers below the gate, because
the gate gave 64 ps at SS into both 25 fF pins in the estimate; in the tree
built by level both pins hang on one repeater below the gate, so the write
clock comes as early as the read clock and the transpose write path (over
400 ps of slack at the tree stage) pays for it. An earlier clock comes off
the paths into the macro and, where the gate moves, off the gate's enable
path, so each of those keeps at least 100 ps in the estimate, which bounds
the gain. This is useful skew at the start of the two stages, not a change
of the stage table. In run r12 the first two register files' read clocks came
128 and 119 ps earlier in the estimate (395.4 to 267.1 ps and 399.4 to
280.2 ps), and the third's 43 ps, since its gate's enable path kept only
129.4 ps; the SRAMs kept their clocks. The engine accumulate stage then rose
from +141.3 to +199.8 ps at sign-off, and its worst path starts at the third
register file.

The tree balances the subtree of each clock gate against the rest only
coarsely (in run r09 the front-end gate's registers arrived 74 ps before the
ungated ones on average). After the split, every group of at least 20
registers, the ungated registers among them, is brought to the mean arrival of
the latest group (``flow/clock_balance.tcl``). A gate's group gets BUFx4 cells
ahead of the gate's clock pin. The ungated group gets one BUFx4 ahead of each
highest tree buffer that drives only ungated registers, and one ahead of the
ungated registers on each net that also drives gates or macros. Each BUFx4
adds 28 to 30 ps at SS, and a shortfall of up to 15 ps is left. Only delay is
added, so the mean arrival rises toward the latest group's and the port
registers, which lie in every group, move toward the mean.

Clock schedule
~~~~~~~~~~~~~~

Some filter-stage registers are clocked off the balance target on purpose
(Stage budget, Clock schedule for release 1.4). CLOCK_SCHEDULE names them
by stage and register name as the stage table does, each with an offset in
ps at SS, and ``flow/clock_schedule.tcl`` finds them by query once the tree
is built, ahead of the split:

* A later group leaves each leaf net that it shares with other registers
  for a BUFx12 leaf of its own on the same net above.
* An earlier group leaves its clock gate for a copy of that gate on the same
  enable and test enable, one copy for each gate copy that it sat below.
  The copy's clock input hangs CLOCK_SCHEDULE_HOIST trunk levels above the
  gate's (one in the flow), and the copy gets leaf, middle and driver levels
  of its own as a gate does. Tree buffers left without a load are removed.

The balance then treats each scheduled group as a group of its own, whose
target is the balance target plus its offset, after the gates' groups have
been balanced (their delay reaches the scheduled registers below them too).
A group is brought to its target by delay alone, so an earlier group must
start ahead of its target, which the trunk levels give. What a level gives
depends on the placement: two levels gave 73.8 ps in trial p1, and one level
36.8 ps on run r18's placement (trial q1), where two levels broke the split.
An earlier group that ends short of its offset is reported and kept. The
balance reports every group's final offset.

Late port registers
~~~~~~~~~~~~~~~~~~~

The sign-off holds every register on a port path within 44.45 ps of the
mean clock arrival at SS, and the swap stage's pass takes only about 12 ps
off by faster flavours (run r18: 48.2 to 36.0 ps after routing). On run
r19b's placement the tree stage put 18 ungated port registers of the fill
unit and the sequencer 30 to 70.6 ps after the mean, below two split
repeaters. After the balance, ``flow/port_clock.tcl`` finds the port
registers of ``clk`` as the swap stage does (a port reached through logic
alone), and each ungated one more than 30 ps after the mean leaves its leaf
for a BUFx12 leaf of its own on the first net up its clock path whose
driver's input the clock reaches by the mean; registers that shared a leaf
and take the same net share the new leaf. A gated one is counted and left,
since its clock cannot pass its gate. On r19b's tree-stage database it moved
the 18 registers to 6 leaves, at 412.8 to 420.3 ps against a mean of
392.3 ps, and left every port register within 34.3 ps of the mean. The
limit is the script's own (``PORT_CLOCK_LIMIT`` in the environment only),
so that flow/config.mk, part of every stage's environment, is unchanged.

Flow stages
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - stage
     - work
   * - synth
     - Yosys with LVT, RVT and SLVT cells, no adder map, hierarchy kept,
       source attributes dropped (after run r17), in a folder at a fixed
       path under a fixed environment (release 1.5, below)
   * - floorplan, pdn
     - the fixed outline, macros, taps, power grid with the register files'
       own straps, and the strap check
   * - scan
     - every flip-flop swapped for its scan twin
   * - pins
     - a first placement, chains stitched by location, clock gate and clock
       schedule group, pins by side, ``clk`` above its sinks
   * - place, dplace
     - global placement at a target density of 0.70, repair and legalization
   * - cts
     - gates beside their macros, a buffer for each engine on the register
       files' read data, a root buffer beside the ``clk`` pin, the tree of
       ``clk`` by level with a copy of a gate for each region of its
       registers and the register-file gates on a branch of their own, the
       tree builder's tree of ``ring_clk``, the macros' read
       clocks earlier, the clock schedule, far clock loads split, the groups
       balanced to their targets, late ungated port registers on leaves of
       their own higher up, repair against the tree, and the check of
       every clock gate's enable (at least 50 ps at SS)
   * - grt
     - global routing on M2 to M7, repair, antenna diodes
   * - route
     - detailed routing
   * - swap
     - extraction of the routed layout, then threshold swaps only: clock
       cells up the path of port registers more than 34 ps from the mean
       arrival, drivers of pins over 95% of the slew limit, data cells on
       setup paths under 25 ps and on hold paths under 8 ps, data cells on
       filter-stage paths under the raise floor, each kept only where the
       other check holds, and last the leakage recovery (below)
   * - eco
     - a buffer halfway along a single-load net whose pin is still over 95%
       of the slew limit, a copy of the driving buffer for half the loads of
       a crowded net over it, a delay cell beside each hold endpoint still
       under 8 ps that leaves a filter stage at or above the raise floor (or
       at its own worst where that lay under the floor),
       legalized with every other cell locked; only the nets of the new cells
       and of the cells beside them are routed again. The routed result is
       extracted and its hold reported, and where endpoints remain under
       8 ps a second pass mends them from that result
   * - final
     - filler and decap cells, extraction, netlist, DEF and GDS

Each stage keeps its database under ``build/flow/`` with a hash of its inputs'
content, and ``make`` redoes a stage only when that hash changes. The hash
counts the checkout's own path as ``.``, so a build folder is reused in
another checkout.

Repeatable build
~~~~~~~~~~~~~~~~

Up to release 1.4 a rebuild of the same commit gave another layout. Two
causes were found, both in how the tools were started, and both fixed there
for release 1.5:

* Synthesis. From the same canonical RTLIL (byte for byte at every path,
  since the source attributes are dropped), Yosys 0.69 wrote other netlists:
  the buffers on the lane adders' kept prefix wires drove other net names.
  The netlist changed when only the length of one path in its environment
  changed (one character more), or when one variable was added to the
  environment; a path of the same length with other characters gave the
  same netlist, and so did a repeat at one path, with one Yosys thread as
  with several. So the netlist follows the tool's heap layout, which
  follows the lengths of the strings that it is handed; some pass orders
  objects by their address. ``flow/synthesize.sh`` therefore runs ORFS's two
  synthesis steps in a folder at one fixed path
  (``/tmp/prestwick-ifs-synth``, locked against a second build on the
  machine) under ``env -i`` with a fixed variable list and one thread, and
  copies the results back.
* The layout stages. At one path and environment, eight threads, the first
  placement, the pin placement and global placement repeated exactly (two
  runs at each of two paths, and one path at one thread as at eight).
  Across two paths, with the same netlist and the same placed pins (their
  DEFs equal), global placement differed from its initial solve's first
  iteration on (conjugate-gradient residual 0.00067073 against 0.00073788
  at the same wire length), as between r18a and r18. With the paths given
  one length (a fixed-length folder name) it still parted at the third
  iteration, and already the database that reads the netlist held some
  lists in another order: the tools' results follow the characters of the
  paths they are handed, not only their lengths. ``flow/orfs.sh``
  therefore runs every layout stage in a private mount namespace in which
  the checkout's scratch folder (``/var/tmp/prestwick-ifs-`` and a hash of
  the checkout's path, holding ORFS's work folder and a mirror of
  ``flow/`` and the RTL) is mounted at one fixed path,
  ``/var/tmp/prestwick-ifs-flow``, and under ``env -i`` with a fixed
  variable list. The tools see that path only, so every string that they
  are handed is the same at every checkout; two builds on one machine each
  see their own folder there. Variables for a stage go to ORFS's make as
  arguments, not through the environment. This needs the right to create a
  mount namespace (root, as on the build machine); without it the flow
  stops.

* The sweep after synthesis (``flow/sweep.tcl``, since commit b790d6a,
  after release 1.0) destroyed the nets that it emptied in the order of
  ``lsort -unique`` on their Tcl handles, which spell their addresses. The
  database then reused the nets' numbers in an order that followed each
  run's heap, and every later stage read its lists in that order: two
  sweeps of one database wrote other bytes. It now destroys them in the
  order of their names, and two sweeps write the same bytes.

With the three fixed, run r19 (release 1.5) and a second clean clone of
its commit at another path, side by side at eight threads, gave the same
netlist and the same DEF after the pins, global placement, detailed
placement, the tree stage and global routing (runs/r19_final_vt4.rst); the
second clone went no further, for the memory that a second detailed route
takes.

The databases' own bytes differ where their content is equal but their
lists are in another order (the floorplan's database did, with equal DEFs),
so builds are compared by their DEFs, netlists and GDS. Every exported
variable of flow/config.mk is a string in the layout stages' environment:
a changed or added variable can move the placement even if no stage reads
it (trial T3, runs/r19t_trials_vt4.rst), so a trial predicts its release
only at the release's own config.

The repairs before routing stop at a setup margin of 10 ps, so the stages of
the filter paths leave routing with very different slack (run r10: +54.0 ps
at the engine accumulators, +393.1 ps at the segment registers). The swap
stage raises every filter-stage path under its raise floor at SS by faster
thresholds on its data cells, and then recovers leakage: every data cell
whose worst path keeps more than the recovery threshold is set one threshold
slower, and each one whose worst path then falls under it, or whose output
slew passes 95% of the limit, is set back. The recovery runs twice, so a
cell can go from SLVT to RVT. Clock-tree cells, registers, gates and macros
are left out. Each stage is then held to its slack after the raise, or to
the threshold where that was higher, within 0.1 ps: a slowed cell on any net
of a stage's worst path (a side input's driver included, since its slower
edge slows the path's gate) is set back until every stage meets that bound,
and every slowed cell is set back if the rounds end first.

The floor and the threshold follow the top of the stage table. Before the
raise, a probe recovery at 255 ps (two passes, as above) lowers every stage
as far as its cells allow and is then undone. The floor is the highest stage
after the probe less 110 ps (the 120 ps spread less a margin of 10 ps for
the ECO and its routing), and the threshold lies 10 ps above the floor. A
threshold above the probe's would leave the upper stages higher than the
probe read them, so the probe runs again at that threshold, up to three
times, until the threshold no longer rises. The floor is written beside the
database (``5_2_swap_floor.txt``) for the ECO. Up to run r17 the floor was
fixed at 245 ps and the threshold at 255 ps, and the lane load stage, all
RVT after the recovery, stayed at +380.4 ps over a window that started at
245 ps. On r17's routed database the derived floor would be 270.4 ps (top
380.4 ps after a second probe at 280.4 ps), which the residual stage, all
SLVT at +191.1 ps, cannot reach; the rule closes the spread only when the
clock schedule has brought the top and the residual stage within it. In run
r18 one probe read the top at +324.4 ps and set the floor at 214.4 ps and
the threshold at 224.4 ps.

RTL freeze
----------

The RTL is frozen as of the first full pass to GDS (run r07). A later change to
``rtl/`` needs a reason from a report, a review or a failing test, and its
commit message states that reason.

Changes after the freeze, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - the six horizontal lanes' column sequence and write control moved into
       one shared ``ifs_lane_control``; the lanes keep their datapath
     - the sign-off rtl check of run r07 found 14 differences from the RTL in
       cycle 0 of its random runs, on lane 2's transpose write address:
       synthesis had merged the lanes' equal control registers into one, so
       from a random start the RTL's six copies and the netlist's one differ
   * - registers that drive more than 32 loads built as kept copies (see
       Units), the aligner in four shift stages from the largest, and the rate
       tables' address decoded in two shared one-hot halves
     - the project's fanout check on the layout of run r09 found 278 of 8,866
       registers over 32 loads, worst ``u_reference_read/seg_valid`` with 954
   * - the sequencer's vertical kernels selected as an OR of one-hot terms
       of a kept phase wire, not through the case table
     - the project's fanout check on the layout of run r10 found
       ``u_sequencer/back_coef[52]`` with 44 loads against 32. Synthesis had
       taken the case table as a ROM, moved the kept ``back_coef`` registers
       into its read port and merged bits 8 to 4 of taps 2 and 5 of the
       regular kernel into that one register
   * - the Booth recoding of the window moved into the lane load stage, the
       lane's final add as a Kogge-Stone prefix with kept level wires, the
       residual's subtraction folded into a carry-save level beside the clip
       add, and the window row added in the read address stage instead of
       counted in the sequencer (Stage budget)
     - the project's stage-spread check of run r12 found 209.2 ps against
       120 ps, from the lane write stage (+155.5 ps) to the read address
       stage (+364.7 ps), after three layout-only attempts
   * - the source pixels registered beside each engine (``source_local``)
       before the residual stage (Stage budget)
     - the project's stage-spread check of run r13 found 130.8 ps against
       120 ps, from the residual stage (+128.5 ps, starting at
       ``u_source_select/src_pixels``) to the read address stage
       (+259.3 ps)
   * - the reference read's aligner selects and segment enables in a copy
       for every pixel, on nine copies of the read valid, the lanes' prefix
       built from only the nodes that are read, and seventeen copies of
       ``seg_valid`` a lane in place of eighteen
     - the project's fanout check on the layout of run r13 found
       ``u_reference_read/pair_valid[0]`` to ``[3]`` with 45 loads and
       ``pair_offset[28]`` with 34 against 32, where a copy steered 22 or 12
       bits. The lanes' kept prefix nets without loads and the
       ``seg_valid`` copy that no lane read are finding U10 of the Design
       review
   * - the rate tables' one-hot entry selects registered in the ring node
       (``cfg_entry_low``, ``cfg_entry_high``) beside ``cfg_addr``
     - the sign-off setup report of run r14: its ten worst paths, +6.0 to
       +17.8 ps at SS, all ran from ``cfg_addr`` through the address decode
       to ``rate_value``, 10 to 13 levels with 23 to 40 ps of wire
