r14: release 1.1, the rebalanced RTL made releasable
=====================================================

Run r14 builds the RTL of run r13 with four changes, each against a miss of
r13 or a finding of the design review, and a flow whose clock split and
leakage recovery were reworked against r13's misses:

- the sequencer accepts a job whose footprint ends on window column or row
  79, as the interface manual says (design review U11; release 1.0 and r13
  answered it with error 3);
- each vertical engine registers the source pixels beside itself
  (``source_local``), so the residual stage (n+10), r13's least stage, starts
  at a register instead of at the end of the ``src_pixels`` broadcast;
- the reference read keeps one enable and select copy a pixel (r13:
  ``pair_valid`` copies at 45 loads), and the unread lane nodes and
  ``seg_valid`` copies are gone, with dead cells swept after synthesis (U10);
- the clock split groups an over-limit net's loads once, with at most two
  split levels below a gate, estimates every clock net again after each pass
  and stops on a net still over the limit; the clock balance brings every
  large group to the latest group's mean, the ungated registers included
  (r13: three scan-chain end registers behind five series split buffers,
  78.5 ps of port skew);
- the leakage recovery holds every stage to its slack after the raise, or to
  the recovery floor (r13 lowered the least stage by 1.3 ps).

The run is ``make signoff`` at the Makefile's default of eight threads in a
clean clone of commit 32c9f48 (``make dplace`` first), brought to commit
3112d66 (the clock split and balance) before the tree stage, and to commits
170fec9 and bdf277c before the second and third passes of the ECO stage
(below). Each time the make reported every earlier stage's inputs
unchanged by their content hash, so a clean checkout of bdf277c builds the
same layout.

.. image:: img/r14_final.png
   :width: 800

.. image:: img/r14_dplace.png
   :width: 800

Trials
------

Two trials on run r13's databases came before the run. The read data stage
(m+3, +173.1 ps in r13) spends 324.6 ps of its 453.8 ps data path in the wire
from the window SRAM's ``rd_out`` pin to the first gate of the reference read,
which global placement puts in the south-east corner, about 150 um from the
SRAM pin edges in the channels of the SRAM row. A region for the reference
read above the window SRAMs (``odb::dbRegion_create`` with a group of its
3,570 cells) stopped global placement::

   [INFO GPL-0015] Region area:                  1008.000 um^2
   [INFO GPL-0017] Fixed instances area:         3043.254 um^2
   [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.

The placer counts the three soft channel blockages of the SRAM row (3,024 um2)
as fixed area inside every region, wherever the region lies, so a region
cannot be used beside those blockages. A length limit on the tree stage's
database (``repair_design -max_wire_length 70``) raised m+3 only from +179.8
to +193.8 ps with placement parasitics. Neither went into the flow, and the
reference read stayed where global placement puts it (pictures below).

Tree stage
----------

::

   clock_macros: 6 macros clocked earlier
   clock_split: 39 nets over 50.0 ps before, 47 buffers, 23 stronger drivers
   clock_split: 0 nets over 50.0 ps, and 16 more with longer wires
   clock_balance: target 435.5 ps, the mean of u_gate_cfg/gate
   clock_balance: free from 392.7 to 422.3 ps against 435.5 ps, 115 buffers at 115 places
   worst slack max 11.49                    (tree built, before repair)
   worst slack min -68.36
   [INFO RSZ-0046] Found 1061 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1971 hold buffers.
   worst slack max 12.44
   worst slack min 8.51

The split now groups the loads of a net over the limit once, each group
within 30 um under a buffer of its own, all driven in parallel, and no
register takes more than two split levels below its gate (an ungated register
counts from the root buffer). The nets are estimated again after every pass
until none changes, and the stage stops with an error on a net still over
50 ps. Sixteen nets of four loads or fewer read over 50 ps if their wires are
taken 40% longer, as eight such nets of run r13 routed 1.2 to 1.9 times their
estimate around the SRAM row (``clknet_0_clk_front`` went round
``g_src_sram[1]`` on M4, 131 um against 95.6 um estimated); they are reported,
not repaired, since a repeater would add a level.

Insertion delay at SS with placement parasitics after the tree stage
(``flow/trials/tree_table.tcl``; minimum, mean and maximum in ps, series
levels from the ``clk`` port, most split buffers on a path):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - group
     - r12
     - r13
     - r14
   * - ungated
     - 426.8 / 439.8 / 473.5, 13-14, 2
     - 427.6 / 469.3 / 522.5, 13-16, 5
     - 386.5 / 422.1 / 463.6, 13-14, 2
   * - front-end gate
     - 432.0 / 451.4 / 501.5, 12-14, 3
     - 433.2 / 474.6 / 584.8, 12-17, 6
     - 421.9 / 440.4 / 478.5, 13-14, 3
   * - back-end gate 0
     - 392.9 / 435.5 / 483.0, 11-14, 4
     - 446.2 / 465.9 / 491.7, 13-14, 2
     - 402.5 / 437.5 / 450.6, 12-13, 2
   * - back-end gate 1
     - 401.6 / 432.4 / 458.3, 11-13, 2
     - 445.6 / 454.5 / 460.9, 13, 2
     - 429.6 / 437.6 / 448.7, 13, 2
   * - back-end gate 2
     - 435.6 / 445.4 / 455.4, 13, 3
     - 452.0 / 462.8 / 471.5, 13, 2
     - 428.4 / 434.4 / 445.4, 12, 2
   * - configuration gate
     - 433.4 / 437.5 / 442.0, 13, 2
     - 469.9 / 474.0 / 478.3, 14, 4
     - 421.7 / 426.5 / 430.0, 13, 2
   * - decision gate
     - 454.1 / 460.2 / 474.0, 14, 3
     - 430.0 / 455.8 / 507.3, 12-14, 4
     - 399.8 / 434.7 / 465.6, 12-13, 3
   * - fill gate
     - 435.4 / 453.6 / 486.3, 13-14, 3
     - 440.5 / 463.5 / 499.0, 13-14, 3
     - 408.9 / 432.5 / 460.9, 13-14, 2
   * - port registers
     - 395.3 / 443.9 / 501.4, 11-14, 3
     - 440.5 / 473.9 / 578.6, 12-17, 6
     - 386.6 / 436.0 / 478.0, 12-14, 3
   * - worst port register from the mean
     - 59.2
     - 113.2
     - 47.4
   * - mean of all ``clk`` registers
     - 442.2
     - 465.4
     - 434.0

In r13 the chain ends ``request_window[0]`` and ``[1]`` sat at 17 levels with
six split buffers; in r14 no port register has more than three. The table's
port registers leave out those driven from ``scan_in``, as the swap stage
does, so it counts 621 where the sign-off command counts 660.

The hold repair at the tree stage inserted 1,971 buffers (r13: 2,316 hold
cells from 1,351 insertions; r12: 2,921). Grouped by the start and end of the
hold path through each buffer, at FF with placement parasitics
(``flow/trials/hold_table.tcl``, input hold margin 0 as in the flow):

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - start
     - end
     - r13 cells
     - r14 buffers
     - r14 endpoints
   * - stream input
     - functional D
     - 1,199
     - 1,038
     - 370
   * - register, same clock branch
     - scan input
     - 528
     - 407
     - 332
   * - register
     - SRAM or register-file pin
     - 249
     - 192
     - 105
   * - ``scan_in`` port
     - scan input
     - 116
     - 122
     - 32
   * - register, other branch
     - functional D
     - 93
     - 105
     - 73
   * - register, other branch
     - scan input
     - 93
     - 81
     - 53
   * - register, same branch
     - functional D
     - 38
     - 25
     - 16

The stream inputs into the fill stage registers (811 buffers) and into
ungated registers (227) remain the largest group. The mean insertion fell from
465.4 to 434.0 ps, but the balance raised the ungated registers by about 30 ps
to the configuration gate's mean, and the input hold check still sets the
late capture clock against an input delay counted from the mean with no
reconvergence credit. The tree's depth (12 to 14 levels from the port) is the
next cause to work on; a shallower tree is not part of this run.

Swap stage
----------

Detailed routing ended with no violations. On the routed layout, before any
swap, the port registers lay within 43.5 ps of the mean (r13: 121.7 ps), and
the stages ran from +94.8 ps (m+3) to +324.5 ps (m+5)::

   swap: before setup slow -11.0 ps, hold fast -0.6 ps, hold slow 20.8 ps
   swap: before stage spread 229.6 ps, from 94.8 to 324.5 ps
   swap: after raise stage spread 161.9 ps, from 162.5 to 324.5 ps
   swap: recovery 21511 cells one flavour slower ... kept 14024 cells slower
   swap: recovery 18347 cells one flavour slower ... kept 6871 cells slower
   swap: after stage spread 132.8 ps, from 162.5 to 295.3 ps
   swap: recovery least stage slack 162.5 ps before, 162.5 ps after
   swap: after recovery leakage slow 2.221 mW, fast 1.250 mW
   swap: after setup slow 5.6 ps, hold fast -0.7 ps, hold slow 20.3 ps
   swap: port registers 660, worst 31.9 ps from the mean 392.3 ps
   swap: 60414 threshold swaps

The raise brought every stage but one to the floor of 215 ps: the residual
stage (n+10) reached +215.1 ps, where r13 stopped at +129.6 ps with every cell
at SLVT, so the source copy did what the stage budget expected. The read data
stage (m+3) stopped at +162.5 ps with its cells at SLVT. Its worst path spends
348.5 ps of 685.1 ps in the wire from the window SRAM's ``rd_out[120]`` pin
(59.9 fF) to the first AND2 of the reference read, which global placement put
about 150 um from the SRAM pin edges (Trials). The recovery then held every
stage to its bound and left the lane load stage (m+5) at +295.3 ps: its worst
path, ``seg_pixels`` through two placement buffers to the lane's ``digits``,
is all RVT, and no slower threshold is left. In r13 the same stage ended at
+217.8 ps; here the reference read and two of the lanes were placed side by
side in the south-east corner, so the segment reaches them over a short wire.

ECO
---

The ECO stage ran three times on the same swapped database::

   eco: 32 delay cells, 0 hold endpoints left
   eco: net u_decision/net4975 split, 32 of 63 loads on splitfix_33
   eco: 33 new cells, 85 cells beside them
   [ERROR DRT-1231] Pin g_pair\[8\].u_satd/pair_max\[8\]$_SDFF_PN0_/SE does not have access point
   eco: DRT-1231 on net6921, its wire removed
   [INFO DRT-0199]   Number of violations = 1253.  843.  459.  459. ...  459.

The first pass stopped on DRT-1231 eleven minutes into the incremental route,
at the scan-enable pin of a SATD register on ``net6921``, a scan-enable
branch of 51 pins. The stage then removed that net's wire and routed again in
the same session, as the flow has done since run r10 (a path no earlier run
had taken), and the route stalled at 459 violations, mostly spacing and
shorts on clock and supply nets. The make was stopped in the final stage.
The stage now writes the blocked net out and fails, and the Makefile runs the
ECO again from the swapped database with that net among the touched ones,
whose wires are removed before global routing, so that it gets new guides
(commit 170fec9)::

   eco: DRT-1231 on net6921, to be routed again from the start     (first attempt)
   eco: net6921 routed again after DRT-1231 in an earlier attempt  (second attempt)
   [INFO DRT-0199]   Number of violations = 794.  281.  253.  3.  0.

That layout's sign-off run failed the electrical check on the split::

   fail slew/func/SS: 12 pins over; worst splitfix_33/A 0.3687 ns (at most 0.32), u_decision/place5008/A 0.363 ns (at most 0.32)
   fail capacitance/func/TT: 1 pins over; worst u_decision/_18611_/Y 23.24 fF (at most 23.04)

The copy of the crowded net's BUFx6f was driven from the buffer's input, as
in runs r11 to r13, and its input capacitance overloaded the gate above. The
copy is now driven from the buffer's output (commit bdf277c), one more level
for the 32 loads it takes. Its other figures were setup +4.7 ps at SS, hold
+2.1 ps at FF and port skew 39.9 ps. The third pass::

   eco: net u_decision/net4975 split, 32 of 63 loads on splitfix_33
   eco: DRT-1231 on net6921, to be routed again from the start     (first attempt)
   eco: net6921 routed again after DRT-1231 in an earlier attempt  (second attempt)
   [INFO DRT-0199]   Number of violations = 717.  264.  242.  0.

Twenty-two of the 32 delay cells went to SRAM write-data pins and ten to scan
inputs. The three passes took 42, 44 and 41 minutes.

Stage slack
-----------

At SS in func mode with the final SPEF (``make check-stage-slack``)::

   stage m+3 read data: worst 161.8 ps over 270 endpoints, g_ref_sram[0].u_sram/ram/rd_out[120] to u_reference_read/pair_q[120]
   stage m+5 lane load: worst 295.3 ps over 654 endpoints, u_reference_read/seg_pixels[43] to g_kernel[1].g_strip[0].u_lane/digits[70]
   FAIL spread SS func: 133.5 ps from m+3 read data (161.8) to m+5 lane load (295.3), limit 120 ps

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage (SS, sign-off parasitics)
     - r12
     - r13
     - r14
   * - m+1 read address
     - +364.7
     - +259.3
     - +268.3
   * - m+3 read data
     - +200.8
     - +173.1
     - +161.8
   * - m+4 segment
     - +285.6
     - +244.8
     - +275.0
   * - m+5 lane load
     - +306.8
     - +217.8
     - +295.3
   * - m+6 lane tree
     - +200.2
     - +189.4
     - +213.3
   * - m+7 lane write
     - +155.5
     - +224.6
     - +216.1
   * - n+1 engine read
     - +198.7
     - +215.6
     - +215.7
   * - n+2 engine accumulate
     - +199.8
     - +212.4
     - +215.3
   * - n+10 engine residual
     - +178.5
     - +128.5
     - +214.9

The residual stage rose by 86.4 ps and no longer sets either end; seven of
the nine stages now lie between +213 and +276 ps. The spread is 133.5 ps,
2.7 ps more than in r13, because both ends moved with the placement: the read
data stage, whose worst path is the wire from the window SRAM's read-data pin
to the reference read (about 150 um, 348.5 ps in the swap session), and the
lane load stage, all RVT after the recovery, whose start and end registers
the placer put side by side. This was the fifth attempt at the target, which
stays listed. Closing it needs the reference read beside its SRAMs' pin
edges, which the placer's region support cannot give beside the channel
blockages (Trials), or logic taken out of the lane load stage so that its
paths can use the slack.

Sign-off
--------

Inside the make, on the third ECO pass::

   PASS  electrical   13 of 13 items passed, 140 s
   PASS  slack        36 of 36 items passed, 143 s
   PASS  clocks       16 of 16 items passed, 528 s
   FAIL  rebuilt      0 of 5 items passed      (release 1.0's views)
   SIGNOFF OPEN ifs (not signed off): 28 passed; open: rebuilt, record; not applicable: frozen, antenna, levels, faults

With r14's views committed by ``make handoff`` (commit e7e5d71), ``signoff
run --record`` and then ``signoff run --release`` on the same layout::

   SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, levels, faults, record    (--record)
   SIGNOFF PASS ifs: 30 passed; not applicable: frozen, antenna, levels, faults            (--release)

``--record`` wrote the figures to runs/signoff.csv (commit 19d4c35). This
layout is release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r12
     - r13
     - r14
   * - setup, worst at SS
     - +21.2 ps
     - +10.3 ps
     - +6.0 ps (``u_ring_node/cfg_addr[11]`` to ``rate_value[5]``)
   * - hold, worst at FF
     - +4.6 ps
     - +7.4 ps
     - +2.1 ps (``u_fill/src_wr_data[89]`` into source SRAM 1)
   * - port skew at SS
     - 35.4 ps
     - 78.5 ps
     - 40.0 ps (``u_ring_node/request_sync/q``)
   * - mean clock arrival at SS
     - 391.3 ps
     - 418.8 ps
     - 392.8 ps
   * - clock slew (sign-off, TT)
     -
     -
     - 52.1 ps
   * - cells at synthesis
     - 84,836
     - 85,300
     - 85,573
   * - power at TT, leakage
     - 80.7 mW, 1.38 mW
     - 80.0 mW, 1.33 mW
     - 80.4 mW, 1.32 mW
   * - IR drop
     - 1.63%
     - 1.61%
     - 1.61%
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20

Setup and hold are the thinnest of the three runs. The hold figure at FF is
an SRAM write-data pin after the ECO's delay cells, as in r12; the swap and
ECO sessions leave 8 ps and the sign-off reads about 6 ps less at those pins.

Own checks
----------

::

   PASS utilization: 55.46% at the floorplan (cells 11233, macros 9270 um2 in a core of 36970 um2), at least 53%
   PASS slvt share: 9787 of 87212 cells (11.2%), at most 35%
   PASS scan chains: 32 chains of 28 to 349 flops, ring_clk on [30, 31] only
   main compare: 32 of 32 chains pass
   idle/load standard-cell power 10.8% (limit 15%)
   FAIL clk SS func: 1 pins over the limit (0 port, 1 buffer, 0 gate, 0 macro, 0 register), worst 67.7 ps at clkbuf_3_0_0_clk_front/A, register clock pins at most 58.7 ps, limit 60 ps
   FAIL clk TT func: ... worst 62.9 ps at clkbuf_3_0_0_clk_front/A
   FAIL clk FF func: ... worst 61.4 ps at clkbuf_3_0_0_clk_front/A
   FAIL spread SS func: 133.5 ps from m+3 read data (161.8) to m+5 lane load (295.3), limit 120 ps
   PASS fanout: 10503 datapath registers of 10506, worst 29 loads, limit 32

The fanout check passes, as it did on the synthesized netlist (worst 29
loads, an engine's ``booth_two``; the reference read's enables at most 25).
The clock-slew miss is one tree-buffer input on ``clkcopy_62_net``, a
BUFx16f copy that drives three tree buffers below the front-end gate. The
split's estimate read the net at 50 ps or less, and at 70.6 ps with its
wires 40% longer, and left it, since a repeater there would have exceeded
the two split levels below the gate. It routed at 67.7 ps at SS. Release 1.0
passes this check; the next step is to give such nets a stronger driver or a
copy, which adds no level. Register clock pins are at most 58.7 ps.

The make's last pass ended with ``make signoff: checks failed`` and exit
status 2, on these two own checks alone; every other step, the self-tests of
the checks included, passed.

Not run or not checked: the window-edge and other bench runs at ``VERT_TAPS``
2 and 8 on netlists (only the RTL of those sizes was run), and the
equivalence check against release 1.0 on anything but the RTL.
