Prestwick-IFS integration notes
===============================

Prestwick-IFS is delivered to the chip as one hard macro, ``ifs``, for ASAP7 at
1.125 GHz. The chip sees it through its LEF abstract, a Liberty timing model
at SS and at FF, and one SDC for each of its two modes. The block has a main
clock domain (``clk``) with the job, fill and result streams, a register ring
in its own clock domain (``ring_clk``), two asynchronous resets and 32 scan
chains. Port functions and frame formats are in the interface manual, and the
internals in the specification.

Every layout figure below comes from run r19, the layout of release 1.5,
and from the views that ``make views`` wrote from it, unless it names an
earlier run. With those views
committed, ``signoff run --record`` and ``signoff run --release`` both gave
SIGNOFF PASS at level ifs on that layout. The README lists the targets that
the project's own checks still find missed.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - file
     - contents
     - written by
   * - ``views/ifs.lef``
     - outline, signal and supply pins, obstructions
     - ``flow/views/abstract.tcl``
   * - ``views/ifs_ss.lib``
     - timing model at SS (0.63 V, 100 C), library ``ifs_ss``
     - ``flow/views/timing_model.tcl``
   * - ``views/ifs_ff.lib``
     - timing model at FF (0.77 V, 0 C), library ``ifs_ff``
     - ``flow/views/timing_model.tcl``
   * - ``views/ifs_func.sdc``
     - constraints of the functional mode
     - ``flow/views/mode_sdc.tcl``
   * - ``views/ifs_shift.sdc``
     - constraints of the scan shift mode
     - ``flow/views/mode_sdc.tcl``

``make views`` writes these files from the final layout into ``build/views/``,
together with the GDS, the netlist without physical-only cells
(``ifs.v``) and the extracted SPEF, and checks them. ``make handoff`` checks
them again and copies the five files above into ``views/``. Each file names
its generator in its first line. The files in ``views/`` are those of run
r19, and the sign-off command compares every rebuild with them. Since
release 1.5 a rebuild of the release commit gives the same layout (README,
Hand-off and release, with the files' checksums).

The timing models are written with the functional constraints and an ideal
drive at every input, as if nothing stood between the chip's driver and the
pin. They have no TT corner.

The two SDC files hold the clocks, case analysis, port budgets, output loads,
derates and exceptions of their mode, and no driving cell. They are for timing
the block's netlist and SPEF in the chip's context. Their port budgets count
from the clock arrival at the register clock pin nearest the mean arrival of
the block's registers, which they name (``-reference_pin``). They need none of
the project's own constraint files. ``make check-sdc`` reads each on the final
netlist with OpenSTA and fails on any warning while the file is read, on a
port without a budget, on an input with a driving cell and on anything else
that ``check_setup`` reports. On r19 both modes passed, with 439 inputs and
109 outputs constrained. ``make test-sdc`` shows the check failing on a copy
without the budget of ``res_ready`` and on a copy that drives ``res_ready``
through a cell.

OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, so in shift mode it leaves every gated register unclocked (14,878
unconstrained endpoints on r09, ``scan_out`` among them). The check frees
``scan_mode`` after reading the shift SDC for that reason, and an integrator
timing the shift mode with OpenSTA must do the same.

Outline and pins
----------------

The figures of the outline, the pin spans and the supply straps are
gathered here, from the LEF that ``make views`` wrote on run r18's layout.
Release 1.5 (run r19) moved one pin against release 1.4: ``scan_in[6]`` on
the north edge (M5) from x 104.16 to 109.92 um, since its chain now starts
at another register; its LEF's obstructions start at 0.133 um again.
Releases 1.4 and 1.3 moved no pin against release 1.2 (run r16); release
1.4's LEF differs from release 1.3's only in the lower edge of its
obstructions (0.043 against 0.133 um). Release 1.2 moved
the east pins and the ``clk`` pin against release 1.1 (run r14), as the
table shows; the outline, the span of the west pins and the straps are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - runs r18, r17 and r16 (releases 1.4, 1.3 and 1.2)
     - run r14 (release 1.1)
   * - outline
     - 248.832 x 155.520 um
     - the same
   * - die area
     - 38,698 um2 (the specification's goal is at most 38,800 um2)
     - the same
   * - core
     - 244.512 x 151.200 um, inset 2.16 um on every side
     - the same
   * - west pins
     - 394, y 88.21 to 153.52 um (283 on M4, 111 on M6)
     - 394, y 88.21 to 153.52 um (226 on M4, 168 on M6)
   * - east pins
     - 66, y 43.02 to 61.84 um (40 on M4, 26 on M6)
     - 66, y 126.83 to 140.30 um (29 on M4, 37 on M6)
   * - north pins
     - 88, x 9.23 to 245.96 um, all on M5; ``clk`` at x 153.52 um,
       ``ring_clk`` at x 190.09 um
     - 88, x 10.57 to 245.96 um, all on M5; ``clk`` at x 155.29 um,
       ``ring_clk`` at x 112.62 um
   * - VSS straps on M9
     - 23, centred at x = 4.16 + 10.8 k um (k = 0 to 22)
     - the same
   * - VDD straps on M9
     - 23, centred at x = 7.36 + 10.8 k um (k = 0 to 22)
     - the same
   * - strap extent
     - y 2.151 to 153.369 um, 1.6 um wide
     - the same

The outline is fixed in the specification, so only the pin positions along
each edge can move in a later run.

.. list-table::
   :header-rows: 1
   :widths: 36 10 18 18

   * - ports
     - edge
     - layers
     - clock
   * - ``job_*``, ``ref_fill_*``, ``src_fill_*``
     - west
     - M4, M6
     - ``clk``
   * - ``res_*``
     - east
     - M4, M6
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - M5
     - ``ring_clk``
   * - ``clk``, ``ring_clk``
     - north
     - M5
     -
   * - ``rst_n``, ``ring_rst_n``
     - north
     - M5
     - asynchronous
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - north
     - M5
     - ``clk``, ``ring_clk`` (chains 30 and 31)

The west pins lie above the SRAM row, which runs along the south edge from the
west corner, and the south edge has no pins. Pin shapes sit on the outline and
measure 0.084 x 0.024 um on M4, 0.069 x 0.032 um on M6 and 0.024 x 0.084 um on
M5.

The LEF obstructs M1 to M9 and the threshold-voltage layers over the whole
outline. No chip wire on those layers may cross the block, and every signal is
reached from outside the outline on its pin's layer. The block's standard-cell
rows stop 2.16 um inside the outline.

Supply
------

``VDD`` and ``VSS`` are pins on M9 only. They are the block's own M9 straps,
running north to south, 1.6 um wide, with a VSS and a VDD strap 3.2 um apart
(centre to centre) in every 10.8 um. The chip grid connects to the block on
these straps. The LEF obstructs nothing above M9, and chip straps on the Pad
layer may cross the block and reach the M9 straps through V9 cuts.

The block's share of the supply drop is 3% of the supply, static, measured
from its M9 pins with ideal supplies there. Drops add down the hierarchy, so
the chip grid's own drop to these pins comes on top and must fit in what the
chip leaves after the block's 3%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit
     - run r19
   * - static drop on VSS
     - 3%
     - 1.92% (13.5 mV at 0.7 V), at the kernel 1 register file, as in
       releases 1.4 and 1.3; 1.61% in release 1.1
   * - static drop on VDD
     - 3%
     - 1.57% (11.0 mV), at the kernel 0 register file, as in releases 1.4
       and 1.3; 1.54% in release 1.1
   * - average supply current at TT
     -
     - about 119 mA (83.1 mW at 0.7 V)

The drop was computed at the workload power below, which is an estimate.

Clocks and latency
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 30 28

   * - clock
     - func
     - shift
     - Liberty clock-tree path, SS
     - Liberty clock-tree path, FF
   * - ``clk``
     - 889 ps
     - 5 ns
     - 169.0 to 432.6 ps (release 1.4: 191.7 to 407.0 ps)
     - 113.7 to 292.9 ps (release 1.4: 129.9 to 271.3 ps)
   * - ``ring_clk``
     - 10 ns, asynchronous
     - 5 ns
     - 55.2 to 59.9 ps
     - 35.1 to 38.3 ps

The timing models carry the block's clock tree as minimum and maximum
clock-tree paths on each clock pin (rising edge, figures above from ``make
views`` on run r19's layout), and their setup, hold and clock-to-output
figures count from the clock pin and include it. The chip's tree should treat
the block's clock pin as a sink with that insertion delay. Since release 1.3
the register files' clocks come from a branch of their own, earlier than the
registers'; in release 1.4 some filter-stage registers are also clocked off
the balance target on purpose (specification, Clock tree, Clock schedule),
about 47 ps early for the lane ``digits`` and about 42 to 47 ps late for
``res_row`` and ``pair_offset``, which widens the range of the clock-tree
paths (release 1.3: 236.1 to 388.1 ps at SS). In release 1.5 the tree
stage also moves ungated port registers that lie more than 30 ps after the
mean to leaves of their own higher up (specification, Clock tree, Late port
registers). In the r18 sign-off at SS the register files' clock pins were
reached at 220 to 257 ps and the SRAMs' at 362 to 372 ps (release 1.3:
register files 268 to 279 ps, SRAMs 357 to 373 ps); these were not read
again on r19. No port path starts or ends at a macro. The mean register
clock arrival, from which every port budget counts, is 342.8 ps at SS and
233.1 ps at FF for ``clk``, and 57.6 and 36.8 ps for ``ring_clk``, with the
ideal clock transition of the models (``make views`` on r19; release 1.4:
342.2 and 232.3 ps for ``clk``). With a BUFx2 driving the clock port, as in
the r19 sign-off, it is 353.7 ps for ``clk`` at SS (release 1.4: 353.1 ps).
In that sign-off every register at a ``clk`` port lies within 31.4 ps of the
mean at SS, 24.7 ps at TT and 20.6 ps at FF (release 1.4: 38.4 ps at SS),
against the specification's 44.45 ps (5% of the period); the farthest is
``u_fill/src_fill_error``, one of the moved registers. The input and output
budgets' reference pin is now
``g_pair[3].u_engine/lane_tree[3].accum_carry[9]$_DFF_P_/CLK``.

Port budgets
------------

A budget is the part of the period that the chip takes outside the block,
counted from the clock edge at the mean arrival of the block's registers. An
input must arrive no later than its maximum after that edge, and the chip has
its output maximum from the pin to the capturing register, setup included.
All minimums are 0, so the chip keeps its own hold margin on paths to and
from the pins, counted from the same edge. Inside the block the inputs'
hold against that edge is met by delay cells on the input paths: in run r19
the tree stage put 1,316 hold buffers on the stream inputs (release 1.4:
1,529), because the hold check at a capture register counts the derates on
the clock path that it does not share with the reference register; the
minimum input delay of 0 ps at the pins stands as before.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - ports
     - clock
     - func, in and out
     - shift, in and out
     - note
   * - ``job_*``, ``ref_fill_*``, ``src_fill_*``
     - ``clk``
     - 355 ps
     - 355 ps
     -
   * - ``res_*``
     - ``clk``
     - 445 ps
     - 445 ps
     -
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.5 ns
     - 2 ns
     -
   * - ``scan_in[0..29]``, ``scan_out[0..29]``
     - ``clk``
     - 445 ps
     - 2 ns
     -
   * - ``scan_in[30,31]``, ``scan_out[30,31]``
     - ``ring_clk``
     - 445 ps
     - 2 ns
     -
   * - ``scan_en``, ``scan_mode``
     - ``clk``
     - 0 ps
     - 0 ps
     - held by case analysis
   * - ``rst_n``, ``ring_rst_n``
     - ``clk``, ``ring_clk``
     - 0 ps
     - 0 ps
     - 889 ps to the synchronizers, no hold check

Every output was signed off with a load of 4 fF and every input with a
BUFx2_ASAP7_75t_L driving it. The timing models have scalar setup and hold
figures taken at an ideal input transition and do not follow a slow input
edge. The chip should therefore drive each input from a cell at least as
strong as BUFx2_ASAP7_75t_L close to the pin and load each output with no more
than 4 fF. Clock uncertainty is 30 ps for setup and 8 ps for hold, with 5%
derates on every cell and net and 10% on the SRAM and register-file models.

The resets are asserted asynchronously and synchronized inside the block, so
the chip may drive them from any domain. The crossings between ``clk`` and
``ring_clk`` are all inside the block.

Resets and power-up
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 8 ``clk`` cycles (7.1 ns)
     - the ``clk`` domain, including the rate tables and the gating control
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (40 ns)
     - the ring node and both halves of its crossing, and keeps the tables

At power-up both resets must be asserted together, with both clocks running,
for the longer of the two minimums (40 ns at the functional ``ring_clk``).
They may be released in either order. Every stream port accepts a transfer in
the first cycle after its reset ends. After ``ring_rst_n`` the node ignores
``ring_in_valid`` until it has been low for one ``ring_clk`` cycle.

Ring programming
----------------

The block is one node of the register ring, and its place in the ring sets
the ``hops`` value that addresses it. Frames, commands and status are
described in the interface manual under Register ring, the registers under
Register map, and the timing of rate writes against jobs under Rate writes
and jobs.

``rst_n`` clears the rate tables and the gating control to 0. After every
``rst_n`` the host loads them in this order:

1. The horizontal rate table (0x00 to 0x3F) and the vertical rate table
   (0x40 to 0x7F), one write frame per entry. Entries of kernel 3 are
   ignored and need no write.
2. The gating control (0x80), only where a clock is to be forced on. With
   all bits 0 the clocks are gated by activity alone, which is the normal
   setting, and no value of it can stop a clock that a job needs.
3. The first job, once the last write has come back accepted and five
   ``ring_clk`` cycles have passed.

A write or read request that follows another by fewer than five idle
``ring_clk`` cycles comes back busy and must be sent again. The host therefore
checks the status of every returned frame. A read is a read request followed
by a read collect. The collect returns the value of the last completed read in
bytes 2 and 3 with the status accepted, or busy while the request is still
crossing (for three ``ring_clk`` cycles after the request's last byte), in which case
bytes 2 and 3 pass unchanged. Bits that a register does not hold, entries of
kernel 3 and addresses above 0x82 read 0. ``ring_rst_n`` alone keeps the
tables.

Scan
----

Every register is a scan flip-flop, in 32 chains from ``scan_in[i]`` to
``scan_out[i]``. No chain crosses clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - chains
     - clock
   * - 0 to 29
     - ``clk``
   * - 30, 31
     - ``ring_clk``

In run r19, as in runs r18 to r16, the chains hold 28 to 349 flip-flops
each, against a limit of 500. Since release 1.5 each chain runs the
registers of one clock gate and schedule group together, the latest group
first, and starts and ends at an unscheduled register; the chains' members
are unchanged, their order within a chain is not.

In shift mode ``scan_mode`` and ``scan_en`` are both 1 and both clocks run at
5 ns (200 MHz). ``scan_mode`` holds every clock gate open and ``scan_en``
selects the scan input of every flip-flop. In functional mode both are 0.
The ASAP7 scan flip-flop has only an inverting output, so the data inverts at
every stage. The chain order is in the netlist.

Only shift and the functional mode are timed. A capture cycle (``scan_en`` 0
with ``scan_mode`` 1) has no constraints of its own, and the switching of
``scan_en`` and ``scan_mode`` is never timed, because case analysis holds
them in both modes.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - figure
     - value
     - basis
   * - fakeram_256x128, each of six
     - 3 mW
     - assumed, added to its Liberty power
   * - fakeregfile_128x64, each of three
     - 2 mW
     - assumed, added to its Liberty power
   * - the nine macros on ``test=workload``
     - 45.6 mW
     - from their Liberty models and the assumed figures, r19 sign-off
   * - whole block at TT on ``test=workload``
     - 83.1 mW
     - r19 sign-off, leakage 1.31 mW of it and 11.8 mW in the clock tree's
       cells
   * - idle against full-load standard-cell power
     - 12.7%
     - r19 ``make idle-power``

Errata of release 1.0
---------------------

Release 1.0 answers a valid job with error 3 (window) when its footprint ends
on the last column or row of the window, that is when ``X + N + 3`` or
``Y + N + 3`` is 79 (for example ``X`` = 68 for an 8x8 block). Its sequencer
tests ``X + N + 4 > 79`` in place of the interface manual's ``X + N + 3 > 79``.
The job reads no buffer and its result returns in order, so the streams are
not disturbed, but no cost is returned for that position. With release 1.0,
``X`` and ``Y`` should be kept at most ``75 - N``, or an error 3 result read
as a missed candidate. Release 1.1 fixes it and returns results for every job
up to ``X + N + 3`` = 79 and ``Y + N + 3`` = 79.

Estimates
---------

The SRAM and register-file models have a typical view only. The figures that
rest on them are estimates:

- The Liberty clock-to-output and setup figures of port registers, where their
  paths touch these models. ``make check-sdc`` counts the inputs with a path
  into a macro and the outputs with a path from one, and on r19 it found none
  in either mode. No port arc of the r19 models passes through them.
- The block's power and its supply drop, which take the macros' power from
  their Liberty models and the assumed figures above.
- Internal timing through the macros, which carries a 10% derate for that
  reason.
