Prestwick-IFS interface
=======================

Prestwick-IFS is seen from outside through four streams in the main clock
domain (jobs, reference fill, source fill and results), a register ring in its
own clock domain, and the scan ports. This manual gives every port, the
formats that cross them and the outcome wherever two requests can meet on one
address or resource. Arithmetic and scheduling are in the specification.

Pixels in a 128-bit word are little-endian: pixel ``i`` of the word is
``data[8*i+7:8*i]``, and pixel 0 is the leftmost of the 16.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - main-domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring-domain reset, active low
   * - ``job_valid``
     - in
     - 1
     - clk
     - job descriptor offered
   * - ``job_ready``
     - out
     - 1
     - clk
     - job queue can take a descriptor
   * - ``job_data``
     - in
     - 128
     - clk
     - job descriptor
   * - ``ref_fill_valid``
     - in
     - 1
     - clk
     - reference fill beat offered
   * - ``ref_fill_ready``
     - out
     - 1
     - clk
     - reference fill beat can be taken
   * - ``ref_fill_window``
     - in
     - 1
     - clk
     - window that the fill writes
   * - ``ref_fill_last``
     - in
     - 1
     - clk
     - last beat of the fill
   * - ``ref_fill_data``
     - in
     - 128
     - clk
     - 16 reference pixels
   * - ``src_fill_valid``
     - in
     - 1
     - clk
     - source fill beat offered
   * - ``src_fill_ready``
     - out
     - 1
     - clk
     - source fill beat can be taken
   * - ``src_fill_buffer``
     - in
     - 1
     - clk
     - source buffer that the fill writes
   * - ``src_fill_last``
     - in
     - 1
     - clk
     - last beat of the fill
   * - ``src_fill_data``
     - in
     - 128
     - clk
     - 16 source pixels
   * - ``res_valid``
     - out
     - 1
     - clk
     - result offered
   * - ``res_ready``
     - in
     - 1
     - clk
     - result can be taken
   * - ``res_data``
     - out
     - 64
     - clk
     - result word
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring byte offered by the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring byte passed to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - ring byte
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, opens every clock gate
   * - ``scan_in``
     - in
     - 32
     - clk, ring_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - clk, ring_clk
     - scan chain outputs

Every stream is a valid and ready handshake. A transfer takes place on a rising
edge of ``clk`` at which both valid and ready are high. A sender must hold valid
and its data stable until the transfer. Every output is driven by a register,
and every input is registered before it is used.

In functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both are 1
and both clocks run at 5 ns. Chains 0 to 29 hold ``clk`` registers and chains
30 and 31 hold ``ring_clk`` registers.

Job descriptor
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - bits
     - field
     - meaning
   * - 1:0
     - ``size``
     - block size: 0 is 8x8, 1 is 16x16, 2 is 32x32, 3 is an error
   * - 4:2
     - ``src_x``
     - block column in the source superblock, in units of 8 pixels
   * - 7:5
     - ``src_y``
     - block row in the source superblock, in units of 8 pixels
   * - 8
     - ``src_buffer``
     - source buffer 0 or 1
   * - 9
     - ``src_last``
     - last use of the source buffer
   * - 10
     - ``window``
     - reference window 0 or 1
   * - 11
     - ``win_last``
     - last use of the reference window
   * - 22:12
     - ``ref_x``
     - horizontal position of the block's top-left sample in the window, in
       1/16 pel (bits 22:16 integer, bits 15:12 phase)
   * - 33:23
     - ``ref_y``
     - vertical position, in 1/16 pel (bits 33:27 integer, bits 26:23 phase)
   * - 37:34
     - ``ctx_h``
     - horizontal filter context, 0 to 15
   * - 41:38
     - ``ctx_v``
     - vertical filter context, 0 to 15
   * - 57:42
     - ``lambda``
     - rate multiplier, unsigned
   * - 65:58
     - ``tag``
     - returned unchanged in the result
   * - 127:66
     -
     - reserved, ignored

The motion vector is carried as the window position that it points at. With
``X`` the integer part of ``ref_x``, ``Y`` that of ``ref_y`` and ``N`` the block
size, the eight-tap filters read window columns ``X-3`` to ``X+N+3`` and rows
``Y-3`` to ``Y+N+3``. A job is an error job when one of these holds, and the
lowest code that applies is returned:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - code
     - condition
   * - 1
     - ``size`` is 3
   * - 2
     - ``8*src_x + N > 64`` or ``8*src_y + N > 64``
   * - 3
     - ``X < 3``, ``Y < 3``, ``X + N + 3 > 79`` or ``Y + N + 3 > 79``

An error job reads no buffer and changes no buffer state, so its last-use bits
are ignored. It does not wait for its buffers to be full, only for a free
result slot and for every earlier job to reach the back end. Its result is
returned in order, after the results of all earlier jobs.

Result word
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - bits
     - field
     - meaning
   * - 3:0
     - ``pair``
     - chosen kernel pair, ``3*vertical + horizontal`` (0 to 8); 0 for an
       error job
   * - 6:4
     - ``error``
     - 0, or the error code of the job
   * - 31:7
     - ``cost``
     - cost of the chosen pair; 0 for an error job
   * - 55:32
     - ``satd``
     - SATD of the chosen pair; 0 for an error job
   * - 63:56
     - ``tag``
     - the job's tag

Kernels are numbered regular 0, smooth 1 and sharp 2. Results leave in the
order in which their descriptors were accepted.

Fills
-----

A reference fill writes one 80x80 window in 400 beats, five beats to a row,
rows from the top. Beat ``k`` carries pixels ``16*(k mod 5)`` to
``16*(k mod 5)+15`` of row ``k div 5``. A source fill writes one 64x64
superblock in 256 beats, four to a row, in the same order.

Each window and each source buffer is empty, filling, full or retiring, and all
are empty after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - state
     - left when
   * - empty
     - the first beat of a fill for this buffer is accepted (to filling)
   * - filling
     - the beat with ``last`` is accepted: to full if it is beat 400 of a
       window or beat 256 of a source buffer, otherwise back to empty
   * - full
     - a job with the last-use bit for this buffer starts (to retiring)
   * - retiring
     - a window: that job has read its last row segment; a source buffer: that
       job has read its last source row (to empty)

The window or buffer of a fill is taken from its first beat, and the select
bit of later beats is ignored until the beat with ``last``. Beats after beat 400
(256) of a fill are dropped. A fill whose last beat comes early or late leaves
its buffer empty and sets the fill error bit in the status register. Fills are
taken in order: a first beat whose buffer is not empty waits, with ready low,
until that buffer becomes empty. The reference and source streams are
independent of each other.

A fill is accepted only into an empty buffer and a job reads only full or
retiring buffers, so a fill and a job never meet on one buffer. After
``rst_n`` every buffer is empty and the fill counters restart, so the fetch unit
must restart any interrupted fill from its first beat.

Jobs
----

The job queue holds two descriptors. Jobs start in order. A job starts when its
window and source buffer are both full, the front end has finished the row
segments of the previous job, and a result slot is free. There are two result
slots, and a slot is held from the start of a job until its result is taken
from ``res_data``. A job that names a buffer in the retiring or filling state
waits, and so does every job behind it.

To reuse a window right after a last-use job that is not an error job, the host
refills it and sends the next job on it. An error job retires no buffer, so a
refill behind it waits for a later last-use job. Consecutive jobs on alternate windows keep the filters busy,
and a 16x16 block then takes 512 cycles of filtering. A window refilled right
after its last use costs about 400 cycles of fill.

Result back-pressure is free: ``res_ready`` may stay low for any time. While
both result slots are held no job starts, and the job queue fills and lowers
``job_ready``. Nothing is lost or reordered.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. Each node registers every
byte and passes it on one cycle later, so the host sees every frame come back.
A frame is four bytes on four consecutive cycles with ``ring_in_valid`` high,
and frames may follow each other with no gap. A node counts the bytes of a
frame from the first valid byte after a cycle with ``ring_in_valid`` low. A
frame broken by a low cycle is not performed. Its byte 0 has already been
passed on with ``hops`` less one and, at the addressed node, its status, and
the remaining bytes pass unchanged, except byte 2 of a read collect broken
after it, which already carries the read value.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - byte
     - bits
     - field
   * - 0
     - 7:4
     - ``hops``: the node that receives 0 is addressed; every node passes the
       field on less one, modulo 16
   * - 0
     - 3:2
     - ``command``: 0 write, 1 read request, 2 read collect, 3 none
   * - 0
     - 1:0
     - ``status``: set by the addressed node to 1 accepted or 2 busy; others
       pass it unchanged
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - data bits 7:0
   * - 3
     - 7:0
     - data bits 15:8

A write or a read request is accepted when the node's crossing to ``clk`` is
free, and is then applied in the ``clk`` domain. Otherwise the node sets busy
and drops the frame, and the host resends it. The crossing is a request and
acknowledge handshake. It is free again five ``ring_clk`` cycles after the
frame's last byte, or, for a request that ``rst_n`` holds, after the reset
ends, so a write or read request that follows another with fewer than five idle
cycles between them is busy, and a read collect is busy for three ``ring_clk``
cycles after the request's last byte. A read collect frame returns the value of
the last completed read (0 after ``ring_rst_n``) in bytes 2 and 3 with
accepted, or busy while a read request is still crossing, in which case bytes 2
and 3 pass unchanged. Bytes of frames for other nodes, and bytes 1 to 3 of write
and read request frames, leave unchanged. A node that
receives command 3 passes the frame on with its status unchanged.

Register map
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - address
     - access
     - contents
   * - 0x00 to 0x3F
     - read, write
     - horizontal rate table; address bits 5:2 are the context and 1:0 the
       kernel; data bits 11:0 are the rate in 1/512 bit
   * - 0x40 to 0x7F
     - read, write
     - vertical rate table, arranged alike
   * - 0x80
     - read, write
     - gating control (below)
   * - 0x81
     - read
     - status (below)
   * - 0x82
     - read
     - results returned since ``rst_n``, modulo 2^16

Rate entries with kernel 3 and addresses above 0x82 read 0, and writes to them
are ignored. Data bits that a register does not hold read 0. Writes to 0x81 and 0x82 are ignored. ``rst_n`` clears the rate
tables and the gating control to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bit
     - gating control, 0 after reset
   * - 0
     - front end clock forced on
   * - 1 to 3
     - back-end groups 0 to 2 clocks forced on
   * - 4
     - decision clock forced on
   * - 5
     - reference SRAM clocks forced on
   * - 6
     - source SRAM clocks forced on
   * - 7
     - transpose buffer clocks forced on

Each control bit forces a clock on. It is ORed with the enable that the
sequencer gives that gate, so no ring write can stop a clock that a job needs.
With all bits 0 the clocks are gated by activity alone.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - status
   * - 1:0
     - window 0 state (0 empty, 1 filling, 2 full, 3 retiring)
   * - 3:2
     - window 1 state
   * - 5:4
     - source buffer 0 state
   * - 7:6
     - source buffer 1 state
   * - 8
     - front end busy: set from a job's start until the last row segment of
       its last strip pass has been requested
   * - 9
     - back end busy: set while a strip pass is held in a transpose buffer,
       from the start of its front-end pass to its last vertical tap
   * - 11:10
     - descriptors in the job queue
   * - 12
     - a result is waiting at ``res_data``
   * - 13
     - reference fill error since ``rst_n``
   * - 14
     - source fill error since ``rst_n``

Rate writes and jobs
^^^^^^^^^^^^^^^^^^^^

A job's six rates (three horizontal kernels at ``ctx_h`` and three vertical at
``ctx_v``) are registered in one ``clk`` cycle, the selection cycle, which is the
cycle in which the job's nine SATD totals are taken by the decision unit. A
ring write applied to the table before that cycle applies to the job, and a
later one does not. The host that needs a known table for a job writes it before
sending the job and waits for the frame to come back accepted, plus five
``ring_clk`` cycles.

Resets
------

Each reset is asserted asynchronously at its port, synchronized into its
domain and used synchronously. A domain is in reset from the first cycle in
which its synchronized reset is high, and in that cycle every ready and valid
output of the domain is already low. No port takes or offers a transfer while
the logic behind it is in reset, and every stream port accepts a transfer in
the first cycle after its reset ends.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - minimum
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the job queue, every job in flight, the results waiting, every
       buffer state (to empty), the fill counters, the rate tables, the gating
       control and the status counters. The ring domain keeps running. The
       ``clk`` side performs a ring write or read at the fifth ``clk`` edge
       after the ``ring_clk`` edge that takes the frame's last byte (the sixth
       when the two edges nearly coincide). One whose edge falls in the reset
       is performed when the reset ends. One performed before is cleared by
       the reset like the tables, and its read returns the value from before
       the reset.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - clears the ring node: its byte counter, a frame in passage and the
       crossing in both domains. A write or read request still crossing is
       either applied once or dropped. The ``clk`` domain keeps running, and
       its tables are kept.

After ``ring_rst_n`` ends, the node ignores ``ring_in_valid`` until it has been
low for one cycle after the reset, so a byte in the first cycle out of reset is
never taken, and the rest of a frame in passage is not read as a new frame.
Until then it passes no byte on. At power-up both resets must be asserted
together, with both clocks running, for the longer of the two minimums. The ``clk`` domain ignores ring
requests while the ring domain is in reset.
