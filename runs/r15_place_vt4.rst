r15: the floorplan from the data flow, margins at their cause, tree trials
=========================================================================

Run r15 changes the floorplan and three margins of release 1.1 (run r14) and
tries two new clock trees. Every figure below is from the placement or the
tree stage; the full run of commit f4eb774 (``make signoff`` at eight
threads in a clean clone, with run r14's tree) was started after these
trials and is not part of this record.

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
and the stage's own log), each from r15's detailed placement:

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
     - level-built tree (``flow/trials/clock_tree.tcl``), spans tuned
     - the split stopped on trunk nets of 83.5 to 132.0 ps
   * - ct5
     - level-built tree, trunk of two loads a level
     - ten levels, no net over 50 ps after the split; group means 414.6 to
       484.7 ps before the balance
   * - ct6
     - tree builder with BUFx16f cells, BUFx12 balance
     - trunk nets at 150 to 160 ps after fourteen split passes, stopped

The level-built tree has fewer levels, but each of them carries loads and
wire near the slew limit and costs about 45 ps, against about 31 ps for r14's
levels of few loads, so its insertion is no lower. The tree builder's
BUFx16f tree, which gave 408.6 ps on r14's placement, did not converge on
r15's. The flow keeps r14's tree, and on r15's placement that tree is about
60 ps later than in r14, so the tree is the open item of this run.

Not run
-------

Routing, sign-off and the own checks of r15 are not in this record. No tree
trial was routed, and none was timed at FF.
