r16: release 1.2, the floorplan and clock tree from the data flow
==================================================================

Run r16 builds the floorplan with flipped SRAMs, the clock tree built by level
and the margin fixes of run record r15 (runs/r15_place_vt4.rst) in one pass:
``make signoff`` at the Makefile's default of eight threads in a clean clone
of commit e66dad6, uninterrupted, with no stage script changed during the
run. The RTL is release 1.1's with the ring node's registered rate selects
(RTL freeze table of the specification).

.. image:: img/r16_final.png
   :width: 800

The make started at 03:10 and wrote the final database at 05:47 (2 h 37 min
to GDS): synthesis 3 min, floorplan to pins 4 min, placement 5.5 min, the
tree stage 11.5 min, global routing 9 min, detailed routing 49 min, the swap
stage 24.5 min, the ECO 45 min (one DRT-1231 retry), fill and GDS 5.5 min.
The views, the sign-off command and the own checks followed; the make ended
at 06:50 (3 h 40 min).

Tree stage
----------

::

   clock_tree: 1225 ungated registers and 6 SRAM gates, 10 drivers, 8 in place of a gate
   clock_tree: 27 heads and 3 register-file gates, trunk buffers 11 / 5 / 2 / 1 by level, 5 repeaters, 956 buffers
   clock_balance: target 412.1 ps, the mean of u_gate_decision/gate
   worst slack max 21.58                    (tree built, before repair)
   worst slack min -61.77
   [INFO RSZ-0046] Found 782 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1507 hold buffers.
   worst slack max 21.63
   worst slack min 9.37

Insertion delay at SS with placement parasitics after the tree stage
(``flow/trials/tree_table.tcl``; minimum, mean and maximum in ps, series
levels from the ``clk`` port, most split buffers on a path; a group's gate
copies are taken together):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - group
     - r14
     - r16
   * - ungated
     - 386.5 / 422.1 / 463.6, 13-14, 2
     - 371.7 / 407.4 / 439.1, 13-14, 2
   * - front-end gate (four regions)
     - 421.9 / 440.4 / 478.5, 13-14, 3
     - 387.9 / 399.7 / 416.0, 13-14, 2
   * - back-end gate 0 (four regions)
     - 402.5 / 437.5 / 450.6, 12-13, 2
     - 401.3 / 417.1 / 426.0, 13-14, 3
   * - back-end gate 1 (four regions)
     - 429.6 / 437.6 / 448.7, 13, 2
     - 394.8 / 415.8 / 428.2, 13-14, 2
   * - back-end gate 2 (two regions)
     - 428.4 / 434.4 / 445.4, 12, 2
     - 398.8 / 404.4 / 412.1, 13, 2
   * - configuration gate
     - 421.7 / 426.5 / 430.0, 13, 2
     - 425.0 / 430.0 / 432.9, 14, 2
   * - decision gate
     - 399.8 / 434.7 / 465.6, 12-13, 3
     - 401.6 / 412.1 / 441.7, 13-14, 3
   * - fill gate (three regions)
     - 408.9 / 432.5 / 460.9, 13-14, 2
     - 405.1 / 410.3 / 420.9, 14-15, 2
   * - register-file clocks
     -
     - 329.4, 355.5 and 353.6, 10-11
   * - port registers
     - 386.6 / 436.0 / 478.0, 12-14, 3
     - 371.8 / 407.4 / 438.3, 13-15, 2
   * - worst port register from the mean
     - 47.4
     - 40.0
   * - mean of all ``clk`` registers
     - 434.0
     - 411.8

The insertion is 22.2 ps lower than r14's and the group means lie within
30.3 ps of each other (r14: 18.3 ps), but the level count did not fall:
13 to 15 for the register groups against r14's 12 to 14. The trunk has
four levels and two repeaters on the way to its far heads, and the split
put two BUFx12 cells on the root's path (``clksplit_17115`` and
``clksplit_27116``); below each gate the tree has three levels, against three
to seven in r14. With the routed parasitics of the sign-off the mean arrival
at SS is 371.2 ps (r14: 392.8 ps).

The clock of the register files did not move earlier. ``clock_macros``
asked for each register file's read clock 108 to 132 ps earlier (its read
paths had 118 to 142 ps, its write paths 332 to 479 ps at the tree stage),
but the register-file gates already stand on the first trunk level, and
the stage only moves a gate's clock input past delay buffers of the tree
builder, of which this tree has none::

   clock_macros: g_kernel\[0\].g_strip\[0\].u_tb/memory/regfile from 278.3 to 278.3 ps (wanted 117.4 earlier; read 132.6 to 132.6, write 479.2 to 479.2, enable 172.0 to 172.0 ps), 0 buffers removed, gate on clktree_trunk1_939_net

This is one of the two causes of the stage spread's low end (below).

Hold buffers
------------

The hold repair at the tree stage inserted 1,507 buffers (r14: 1,971).
Grouped by the start and end of the hold path through each buffer, at FF with
placement parasitics (``flow/trials/hold_table.tcl``, input hold margin 0 as
in the flow):

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - start
     - end
     - r14 buffers
     - r16 buffers
     - r16 endpoints
   * - stream input
     - functional D
     - 1,038
     - 888
     - 276
   * - register, same clock branch
     - scan input
     - 407
     - 388
     - 330
   * - register
     - SRAM or register-file pin
     - 192
     - 4
     - 4
   * - ``scan_in`` port
     - scan input
     - 122
     - 128
     - 32
   * - register, other branch
     - functional D
     - 105
     - 58
     - 57
   * - register, other branch
     - scan input
     - 81
     - 30
     - 25
   * - register, same branch
     - functional D
     - 25
     - 8
     - 8

The stream-input share fell by 150 buffers (14%), less than the total
(24%). The input delays of ``clk`` count from a register's clock pin
(``u_decision/job_entry[27]``), so a lower insertion does not by itself relax
their hold checks; the skew from that register to the capture registers
does, and the tree was not built to reduce it (the median hold check of the
group counts the capture clock 16.2 ps after the launch). The buffers at
macro pins fell from 192 to 4; at the tree stage the macros' clocks arrive
20 to 82 ps before the registers' mean (register files 329.4 to 355.5 ps,
SRAMs 356.2 to 391.7 ps, against 411.8 ps), which gives their write pins
hold margin. r14's macro clock arrivals are not in its table, so the two
runs are not compared on that.

Routing and swap
----------------

Global routing had no overflow (663,979 um estimated) and inserted 78 hold
buffers; detailed routing ended with no violations and 526,970 um of wire
(r14: 622,510 um). The swap stage read::

   swap: before setup slow 45.0 ps, hold fast -4.0 ps, hold slow 7.7 ps
   swap: before stage spread 303.9 ps, from 88.2 to 392.0 ps
   swap: after raise stage spread 201.5 ps, from 190.5 to 392.0 ps
   swap: after stage spread 170.9 ps, from 190.5 to 361.4 ps
   swap: recovery least stage slack 190.5 ps before, 190.5 ps after
   swap: after recovery leakage slow 2.618 mW, fast 1.291 mW
   swap: after setup slow 45.0 ps, hold fast -0.1 ps, hold slow 19.3 ps
   swap: port registers 659, worst 29.0 ps from the mean 371.2 ps
   swap: 67286 threshold swaps

The raise lifted the engine read, lane tree and residual stages to their
245 ps floor, but the engine accumulate stage stopped at +190.5 ps with its
paths all SLVT. The recovery did not lower the least stage.

ECO
---

::

   eco: 0 pins over 304.0 ps, 0 nets of several loads over it, 23 hold endpoints under 8.0 ps
   eco: 23 delay cells, 0 hold endpoints left
   eco: net6226 routed again after DRT-1231 in an earlier attempt
   eco: routed, 0 hold endpoints under 8.0 ps at fast, worst 8.0 ps
   eco: routed, 0 hold endpoints under 8.0 ps at slow, worst 8.0 ps

The ECO placed 23 delay cells (r15t: 157); its first detailed route stopped
on a pin with no access point (DRT-1231, the scan enable of an engine
register), and the scripted retry routed the blocked net again from global
routing and finished with no violations. Its own extraction read 8.0 ps at
FF, the figure that the sign-off then read, so the second pass did not run.

Sign-off
--------

Inside the make::

   PASS  electrical   13 of 13 items passed, 232 s
   PASS  slack        36 of 36 items passed, 236 s
   PASS  clocks       16 of 16 items passed, 826 s
   FAIL  rebuilt      0 of 5 items passed      (release 1.1's views)
   FAIL  record       17 of 20 items passed    (release 1.1's figures: setup, wire length, excepted endpoints)
   SIGNOFF FAIL ifs (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

With r16's views committed by ``make handoff`` (commit b22fd63), ``signoff
run --record`` and then ``signoff run --release`` on the same layout::

   SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, levels, faults, record    (--record)
   SIGNOFF PASS ifs: 30 passed; not applicable: frozen, antenna, levels, faults            (--release)

``--record`` wrote the figures to runs/signoff.csv (commit c3dde02). This
layout is release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r14 (release 1.1)
     - r16
   * - setup, worst at SS
     - +6.0 ps
     - +45.3 ps (``u_ring_node/hold_addr[5]`` to ``cfg_entry_high[11]``)
   * - hold, worst at FF
     - +2.1 ps
     - +8.0 ps
   * - port skew at SS (limit 44.45 ps)
     - 40.0 ps
     - 28.9 ps (``u_ring_node/gating_control[2]``)
   * - mean clock arrival of ``clk``, SS / TT / FF
     - 392.8 / 295.0 / 239.0 ps
     - 371.2 / 291.8 / 249.6 ps
   * - clock slew (sign-off, TT)
     - 52.1 ps
     - 26.0 ps (register clock pins)
   * - cells at synthesis, final
     - 85,573, 87,212
     - 85,861, 86,348
   * - wire length
     - 622,510 um
     - 526,994 um
   * - power at TT
     - 80.4 mW
     - 81.3 mW
   * - of it clock tree cells (buffers, gates)
     - 9.8 mW (2,170 cells)
     - 10.1 mW (1,105 cells)
   * - leakage at TT
     - 1.32 mW
     - 1.40 mW
   * - IR drop
     - 1.61%
     - 2.52%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20 (the same seven survivors)
   * - coverage, lines and branches
     - 99.8%, 99.2%
     - 99.8%, 99.2%

The power figures take the SRAM and register-file models' power from their
typical-only Liberty and are estimates. The clock tree's cells are counted
from the sign-off's per-instance power (names of the tree's buffers, the
gates and their copies); the registers' clock pins are not in that figure.

The IR drop rose from 1.61% to 2.52%, under the 3% limit, at the same point
as in r15t (2.52%): the register file of kernel 0 at (67.5, 121.5) um. The
register files moved to quarters of the core's width in this floorplan
(r14: 22.5 and 104.0 um), and the drop is worst at the first one. Read from
the final DEF, the register file's supply pins are M4 stripes 8.26 um wide,
reached only by the core's M5 straps, a VDD and VSS pair every 5.4 um. Over
kernel 0's register file (x 63.29 um) one pair crosses them (VDD at
67.45 um, VSS at 67.26 um), where two cross kernel 1's (126.85 and
132.25 um) and every register file of r14; the worst point, x 67.47 um, is
at that single pair. Placing the register files on the strap pitch, or a
macro grid with M5 straps of its own, would give each two pairs.

Stage slack
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (SS, sign-off parasitics)
     - r14
     - r15t
     - r16
   * - m+1 read address
     - +268.3
     - +230.4
     - +287.3
   * - m+3 read data
     - +161.8
     - +340.0
     - +356.2
   * - m+4 segment
     - +275.0
     - +342.3
     - +291.1
   * - m+5 lane load
     - +295.3
     - +356.7
     - +361.4
   * - m+6 lane tree
     - +213.3
     - +216.2
     - +245.3
   * - m+7 lane write
     - +216.1
     - +247.4
     - +258.9
   * - n+1 engine read
     - +215.7
     - +216.8
     - +245.1
   * - n+2 engine accumulate
     - +215.3
     - +208.6
     - +190.5
   * - n+10 engine residual
     - +214.9
     - +216.8
     - +245.3

The read data stage, the low end of r14, rose by 194.4 ps with the SRAMs'
read pins facing the core, and six of the nine stages lie between +245 and
+292 ps. The spread, 170.9 ps (r15t 148.1, r14 133.5), is set by the lane
load stage (all RVT) at the top and the engine accumulate stage at the low
end. Its worst path at SS (final layout, sign-off parasitics)::

   346.6 ^ g_kernel[2].g_strip[0].u_tb/memory/regfile/rclk
   586.4 v .../regfile/rdata_out[16]   239.8 ps, 33 loads, 39.7 fF
   728.1 v g_pair[8].u_engine/_6850_/Y (AO22x1 SLVT)   141.8 ps
   1011.3 v g_pair[8].u_engine/lane_tree[1].accum_sum[7]/D   ten SLVT gates
   1227.7 ^ capture clock (back-end gate 2, leaf), slack 190.5 ps

Two causes add up. The register file's read clock arrives 7.9 ps after the
engine's capture clock (338.7 ps); in r15t, with r14's tree and
``clock_macros``, the stage's worst path had it 10.2 ps before. And the
read-data pin drives 33 loads in three engines unbuffered, 141.8 ps to the
first gate's output. ``clock_macros`` asked for the read clock 108 to
132 ps earlier, and the write paths have 332 to 479 ps, but hanging the
register-file gates one level higher on the shared trunk added a level for
every register in a trial (design review W1). The next step is an earlier
branch of the trunk for the register-file gates alone and a buffer for each
engine on the read data.

Trial after the release: register-file gates higher on the trunk
-----------------------------------------------------------------

``flow/clock_tree.tcl`` has a trial option, off in the flow
(``CLOCK_TB_TRUNK_LEVEL``, default 1): above 1 it builds the trunk from the
gate groups alone and then hangs each register-file gate on the nearest
buffer of that trunk level as an extra load. The tree stage was run on r16's
detailed placement at four threads with ``flow/trials/cts_trial.sh`` for
levels 1, 2 and 3, and the stage table read at SS with placement parasitics
(before the swap). Level 1, the flow, reproduced r16's tree stage (target
412.1 ps, 1,507 hold buffers, the same slack)::

   level                          1        2        3
   register-file clock, ps        278-305  263-289  239-248   (clock_macros, before the balance)
   balance target, ps             412.1    425.8    450.4
   hold buffers                   1,507    1,983    2,052
   setup after repair, ps         +21.6    +10.1    +13.2
   n+1 engine read, ps            +119.8   +108.4   +65.5
   n+2 engine accumulate, ps      +136.5   +158.0   +177.5
   spread, ps                     283.8    279.1    338.4

The read clock came 15 and 50 ps earlier, but the gates' wire (30 to 86 um)
on the shared trunk nets made the trunk later for every group, so the
balance moved every register later, n+2 gained only 21.5 and 41.0 ps, n+1
lost 11.4 and 54.3 ps, and the hold repair needed 476 and 545 more buffers.
Neither level goes into the flow. A branch of its own for the register-file
gates, one buffer input on an upper trunk net, is the next trial, with a
buffer for each engine on the read data.

Own checks
----------

::

   PASS utilization: 55.51% at the floorplan (cells 11254, macros 9270 um2 in a core of 36970 um2), at least 53%
   PASS slvt share: 13423 of 86348 cells (15.5%), at most 35%
   PASS scan chains: 32 chains of 28 to 349 flops, ring_clk on [30, 31] only
   main compare: 32 of 32 chains pass
   idle/load standard-cell power 11.2% (limit 15%)
   PASS clk SS func: worst 54.0 ps at g_kernel[0].g_strip[0].u_tb/memory/clkrepeat_57119/Y, register clock pins at most 31.4 ps, limit 60 ps
   PASS clk TT func: worst 45.2 ps at g_kernel[2].g_strip[0].u_tb/memory/regfile/rclk, register clock pins at most 26.0 ps, limit 60 ps
   PASS clk FF func: worst 41.0 ps at g_kernel[2].g_strip[0].u_tb/memory/regfile/rclk, register clock pins at most 24.2 ps, limit 60 ps
   FAIL spread SS func: 170.9 ps from n+2 engine accumulate (190.5) to m+5 lane load (361.4), limit 120 ps
   PASS fanout: 10517 datapath registers of 10520, worst 30 loads, limit 32

The shift mode reads the same clock slews as the functional mode. The
clock-pin slew passes at every corner and mode (r14: 67.7 ps at SS at one
tree-buffer input); the worst pins are the register files' clock repeaters
and pins, two 25 fF pins on one BUFx16f.

The make ended with ``make signoff: checks failed`` on the spread and on one
self-test: ``test-clock-slew`` weakened only instances named ``clkbuf_*``,
the tree builder's buffers, which on this layout are ring_clk's alone, so
the broken copy failed ring_clk (81 pins over the limit) but not clk, and
the self-test, which expects clk's registers over the limit, failed::

   FAIL ring_clk TT func: 81 pins over the limit (0 port, 24 buffer, 0 gate, 0 macro, 57 register), worst 70.9 ps ...
   run_check: clock_slew self-test failed

The broken copy now weakens the level-built tree's buffers too (commit
a5921be, ``flow/checks/bad_layout.tcl``, which no stage reads). Run on r16's
final layout after the make::

   FAIL clk TT func: 11981 pins over the limit (0 port, 1591 buffer, 28 gate, 6 macro, 10356 register), worst 614.4 ps ...
   run_check: clock_slew self-test passed

Every other self-test passed inside the make (stage slack, stage names,
fanout, floorplan faults, reset, internal rules, scan shift, idle power).

The SLVT share rose from 11.2% to 15.5% with the swap's floors at 245 and
255 ps (r14: 215 and 225 ps), which keep more cells fast in the raised
stages; leakage at TT rose from 1.32 to 1.40 mW.

Not run or not checked: the bench runs at ``VERT_TAPS`` 2 and 8 on netlists
(only the RTL of those sizes was run), the equivalence check against release
1.0 on anything but the RTL, and the IR drop with the register files moved
onto the strap pitch.
