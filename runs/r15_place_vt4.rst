r15: the floorplan from the data flow, margins at their cause, tree trials
=========================================================================

Run r15 changes the floorplan and three margins of release 1.1 (run r14) and
builds a new clock tree. Every figure below is from the placement or the
tree stage, except the section on the full run of commit f4eb774 (``make
signoff`` at eight threads in a clean clone, with run r14's tree), started
after the floorplan trials.

.. image:: img/r15_dplace.png
   :width: 800

Floorplan trials
----------------

In run r14 the window SRAMs stood in R0 and MY, with their read-data pins in
the lower 37 um of the 12 um channels, and global placement put the reference
read about 150 um away. Each trial below ran from synthesis to detailed
placement at four threads with a trial copy of ``flow/floorplan.tcl``, and was
judged at SS with placement parasitics and ideal clocks
(``flow/checks/stage_slack.tcl`` with ``CHECK_CLOCKS=ideal``, and
``flow/trials/macro_paths.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - trial
     - change against r14
     - m+3
     - m+5
     - n+2
     - window read reach, mean / max (um)
   * - r14
     - none
     - +182.6
     - +355.0
     - +89.7
     - 156 / 220
   * - fpA
     - SRAMs flipped (R180, MX)
     - +356.6
     - +428.6
     - +77.1
     - 46 / 133
   * - fpB
     - fpA, channel keep-out by halo, region for the reference read
     - detailed placement failed
     -
     -
     -
   * - fpC
     - fpA, source SRAMs first in the row
     - +373.9
     - +417.7
     - +80.7
     - 44 / 83
   * - fpD
     - fpC, buffers at x 40, 100, 170 um
     - +384.2
     - +401.4
     - +70.7
     - 50 / 88
   * - fpE
     - fpA, buffers at x 60, 125, 190 um, new RTL
     - +334.1
     - +425.0
     - +80.1
     - 45 / 131
   * - fpF
     - fpA, buffers at x 75, 140, 200 um
     - +328.6
     - +441.8
     - +66.9
     - 45 / 128
   * - r15
     - fpE's rule (buffers at quarters of the core), new RTL
     - +333.8
     - +429.9
     - +89.7
     - 46 / 142

The flip alone moved the reference read to the channel mouths and raised the
read data stage by about 150 ps. fpB showed that a region can be used once
the channel blockages are replaced by macro halos (the placer counted the
halos as the macros' area, 0 um2 of fixed area in the region), but twelve
repair buffers that repair_design had put over an SRAM could not be
legalized, since the halos covered the channels and the region fenced the
area above them::

   [INFO GPL-0015] Region area:                   918.000 um^2
   [INFO GPL-0017] Fixed instances area:            0.000 um^2
   [ERROR DPL-0036] Detailed placement failed.

With the sources first (fpC, fpD) global placement put the reference read
beside the row's east end, 80 um from the window channels. Moving the
transpose buffers east moved their engines with them but not the lanes,
which stayed beside the reference read in every trial; fpE's positions gave
the best engine stages (n+1 +215.5 ps, n+10 +204.2 ps). The plan with
figures is in the specification's floorplan section. ``make ci-place``
passes on r15's placement (55.51% at the floorplan, 32 chains of 28 to 349
flops).

Margins
-------

The ten worst setup paths of r14 at SS (+6.0 to +17.8 ps) were all the rate
table read from ``u_ring_node/cfg_addr`` to ``rate_value``: the address
decode (286 to 319 ps after the clock) in front of the 96-entry read, 10 to
13 levels and 665 to 711 ps of cells, 23 to 40 ps of wire. The swap stage
slowed no cell on them; the detailed route took 21.6 ps from the global
route's repair. The ring node now registers the decoded selects
(``cfg_entry_low``, ``cfg_entry_high``) beside ``cfg_addr``. On that RTL the
sign-off bench passed 16 of 16 items, coverage 3 of 3 and the mutants 2 of 2
with the same seven survivors as r14 (``signoff run --only
lock,design,bench,mutants,coverage``), and ``make test-reset`` and ``make
test-internal`` passed with their self-tests. The swap setup target rises
from 5 to 25 ps, which on r14's final layout took 22 cells one threshold
faster in a trial of the swap's setup pass.

The 6 ps of hold that sign-off read below the ECO session at the source
SRAMs' write-data pins came from the ECO's own delay cells, not from the
parasitics: a delay cell on ``g_src_sram[0]`` ``wd_in[89]`` took that pin
off the net that both source SRAMs share, and left ``g_src_sram[1]``
``wd_in[89]`` at 2.1 ps, which no session timed again. Sign-off's three
SPEFs are byte-identical to the flow's final one, and the swap session's
SPEF is exact for its database. The ECO now times the other loads of a net
again after each delay cell, and reports hold on its routed result from its
own extraction; replayed on r14's ECO database, that report equalled
sign-off's at every SRAM pin.

``u_decision/net4975`` got its 63 loads in global placement, where the
timing-driven repair rebuffered after removing synthesis buffers and no
fanout limit applied; no register drives it. A placement buffer over 32
loads is now copied in the global placement hook (246 nets, 278 copies in
r15).

Tree trials
-----------

Tree stage at SS with placement parasitics (``flow/trials/tree_table.tcl``
and the stage's own log), each from r15's detailed placement. A tree alone
was also probed in 40 s a setting (the gate moves, the root buffer and the
tree, then the group means and the worst clock-pin slew):

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - trial
     - tree
     - result
   * - ct0
     - run r14's tree (tree builder, BUFx12, split, balance)
     - group means 492.2 to 510.9 ps, 13 to 17 levels; r14: 422.1 to 440.4
   * - ct1 to ct4
     - level-built tree, LVT, one gate per group
     - the split stopped on trunk nets of 83.5 to 132.0 ps
   * - ct5
     - the same, trunk of two loads a level
     - ten levels, group means 414.6 to 484.7 ps before the balance
   * - ct6
     - tree builder with BUFx16f cells, BUFx12 balance
     - trunk nets at 150 to 160 ps after fourteen split passes, stopped
   * - probes
     - SLVT cells (about 45 ps lower), a gate copy for each 80 um region
       (worst driver input from 97.5 to 67 ps), a repeater beyond 55 um on
       the trunk (no trunk net over 37 ps)
     - group means 304.8 to 360.3 ps for the tree alone
   * - ct7
     - the probe's tree with the top trunk buffer moved halfway to the root
     - the split's moves and copies on trunk nets went up to 260.6 ps,
       stopped
   * - ct8
     - the probe's tree with repeaters (the flow)
     - below

In ct8 the split added eight buffers, mostly repeaters below the
register-file gates (66 ps into two 25 fF pins), and nine nets read over
50 ps with 40% longer wires (59.3 to 71.4 ps, trunk nets). The balance set
every group to the decision gate's mean::

   clock_tree: 30 trunk loads, trunk buffers 12 / 4 / 2 / 1 by level, 4 repeaters, 952 buffers
   clock_split: 0 nets over 50.0 ps, and 9 more with longer wires
   clock_balance: target 403.9 ps, the mean of u_gate_decision/gate
   [INFO RSZ-0032] Inserted 1647 hold buffers.
   worst slack max 61.86
   worst slack min 9.74

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tree stage, SS, placement parasitics
     - r14
     - r15 (ct8)
   * - mean insertion of the clk registers
     - 434.0 ps
     - 398.7 ps
   * - group means
     - 422.1 to 440.4 ps
     - 379.5 to 413.9 ps (register files 324.4 to 334.3 ps)
   * - levels from the port
     - 12 to 14
     - 13 to 14
   * - worst port register from the mean
     - 47.4 ps
     - 23.8 ps
   * - hold buffers of the tree stage
     - 1,971
     - 1,647
   * - setup after the repair
     - +12.4 ps
     - +61.9 ps

The insertion fell by 35 ps, the port registers lie within half of r14's
distance of the mean and the hold repair needed 16% fewer buffers, but the
level count did not fall: below each gate three levels replace r14's three to
seven, while the trunk has four levels, the root a repeater, and the balance
adds one or two BUFx4 cells. The trunk reaches its first level's inputs at
about 220 ps, about 45 ps a level with its wire. All 32 chains shift on the
ct8 netlist (``tests/scan_shift/run.sh``, 698 cycles), so every gate copy
takes the test enable.

Later tree trials
-----------------

A trunk reach of 45 um (ct9) put the tree's own repeaters on the root's path
where the split had put its two, and the probe read the group means 18 to
36 ps later, so the reach stays 55 um. On a second placement of the same
commit (run r16t, a clean clone at six threads) the tree stage stopped::

   clock_split: pass 2, 95.0 ps on clktree_trunk3_951_net, 3 loads, clktree_trunk3_951 moved
   clock_split: pass 8, 207.1 ps on clksplit_1_net7110, 2 loads, clksplit_17143 to BUFx16f_ASAP7_75t_L
   [ERROR FLW-0932] clock_split: clock nets over 50.0 ps

The split had moved and copied trunk buffers as it does the tree builder's
few-load buffers. It now gives a trunk buffer repeaters halfway to its far
loads instead, and treats an SLVT ICGx8DC as the strongest gate. Both
placements then passed the split with no clock net over 50 ps (ct10 on
r15's, the same tree as ct8; ct11 on r16t's, 1,786 hold buffers, setup
+34.3 ps after the repair).

Full run of commit f4eb774 (run r14's tree)
-------------------------------------------

The full run of the floorplan and margin changes, with run r14's tree, routed
with no violations. Its tree stage balanced to 500.7 ps (r14's tree on this
placement, as in ct0) and inserted 1,858 hold buffers. The swap stage read::

   swap: before setup slow 21.9 ps, hold fast -12.2 ps, hold slow 9.7 ps
   swap: before stage spread 295.7 ps, from 92.7 to 388.4 ps
   swap: after stage spread 142.0 ps, from 214.9 to 356.9 ps
   swap: after setup slow 29.5 ps, hold fast -12.3 ps, hold slow 15.2 ps
   swap: port registers 659, worst 32.1 ps from the mean 439.0 ps

against r14's -11.0 ps of setup and a read data stage of +94.8 ps before the
swap. The read data stage kept +340.2 ps after the recovery. The lane load
stage stayed at +356.9 ps with every cell at RVT, so the spread, 142.0 ps in
the session, is now set by the lanes beside the reference read against the
215 ps floor. The same swap stage with the floors at 245 and 255 ps, run on
that routed database, raised the engine read and residual stages to +245.2
and +245.3 ps and the lane tree to +246.5 ps, but the engine accumulate
stage stopped at +223.8 ps::

   swap: after raise stage spread 164.6 ps, from 223.8 to 388.4 ps

The ECO re-timed the twin pins, for example::

   eco: hold at g_src_sram[1].u_sram/ram/wd_in[3] 2.5 ps at fast after the delay cell on g_src_sram[0].u_sram/ram/wd_in[3]
   eco: 157 delay cells, 1 hold endpoints left

The ECO's own extraction of its routed result then read::

   eco: routed, 53 hold endpoints under 8.0 ps at fast, worst -2.8 ps

at the mask pins of the kernel 1 register file, whose pins had read +20 to
+26 ps after their delay cells before routing. The sign-off run of the make
read the same figure and failed only on it and on ``rebuilt`` (the committed
views are release 1.1's)::

   FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.002794 ns (at least 0), u_lane_control/write_field[6]$_DFF_P_/QN to g_kernel[1].g_strip[0].u_tb/memory/regfile/wmask_in[39]
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed

The project's own checks on the same layout::

   PASS clk SS func: worst 48.8 ps at clkbuf_leaf_16_clk_regs/A, register clock pins at most 37.6 ps, limit 60 ps
   PASS clk TT func: worst 43.3 ps at clkbuf_leaf_16_clk_regs/A, register clock pins at most 26.2 ps, limit 60 ps
   PASS clk FF func: worst 42.6 ps at clkbuf_leaf_16_clk_regs/A, register clock pins at most 20.3 ps, limit 60 ps
   FAIL spread SS func: 148.1 ps from n+2 engine accumulate (208.6) to m+5 lane load (356.7), limit 120 ps
   PASS fanout: 10517 datapath registers of 10520, worst 30 loads, limit 32

With the SRAMs flipped, run r14's tree met the clock slew limit at every
corner (r14: 67.7 ps at SS on a net routed round a source SRAM). The spread
is set by the lanes beside the reference read at one end and the buffer read
stage at the other.

The path runs through ``place4463``, a BUFx5 that drives ten mask pins, and
its delay cell: with delay cells on most of its loads, the routed net lost
most of its load and wire, so every pin behind it came earlier than the
session had timed. The ECO now runs a second pass from the first pass's
routed result and its extraction where hold is still under the margin. A dry
run of that pass on r15t's layout planned 53 delay cells, with the worst pin
from -2.8 to +18.5 ps before routing; its routed result is not part of this
record.

Not run
-------

No tree trial was routed, and none was timed at FF. A full trial of the new
tree (r16t, six threads) reached detailed routing and was ended by the
machine's memory limit when a second detailed route (the ECO's second pass on
r15t's layout, 30 GB) ran beside it (24 GB): the two must not run together on
this machine. The gate copies have
not been through the sign-off command (equivalence, gate-level bench,
crossings) yet.
