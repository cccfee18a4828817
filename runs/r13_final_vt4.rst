r13: filter stages rebalanced in the RTL, placement density 0.70
================================================================

Run r13 builds the RTL whose filter stages were rebalanced against the
spread of run r12 (209.2 ps, specification, Stage budget): the Booth
recoding of the window moved from the lane tree stage (m+6) into the lane
load stage (m+5), the lane's final add written as a Kogge-Stone prefix with
kept level wires (m+7), the residual's subtraction folded into a carry-save
level beside the clip add (n+10), and the window row added in the read
address stage (m+1) instead of counted in the sequencer. Every residual and
sample is proved equal to release 1.0's by ``make test-equivalence``, and
the bench, the datapath checker and the four-state reset check pass.

The flow changes with it: the swap stage's floor rises from 200 to 215 ps
and the stage reports leakage, the stream and result inputs lose their extra
20 ps of hold margin before routing, the clock split never copies the root
buffer, and global placement aims at a density of 0.70 instead of 0.62.

The run is a clean clone of commit 36efeee: ``make cts NUM_CORES=6`` (synthesis
to the tree stage, 18 minutes), then ``make signoff NUM_CORES=8`` from global
routing (global routing 11 minutes, detailed routing 58 minutes at 31 GB), stopped after the first swap
pass, and ``make signoff NUM_CORES=8`` again at commit efe72e0, which redid
the swap stage and everything after it (99 minutes, 16 of them in the swap
stage, 32 in the ECO, the rest in the final stage, the views, the sign-off
run and the own checks). The make exited non-zero on the sign-off run and on
the own checks.

Trials
------

A first build of the RTL, before the Booth recoding moved and with the prefix
written as a function, was taken to the tree stage. Synthesis had rebuilt the
lane's add into twelve cells after the first carry-save level, as in run r12,
since its own delay estimate met the period and it traded depth for area.
The lane write stage kept +75.8 ps at the tree stage. The prefix's level wires
have been kept since then.

The first placement of the final RTL (density 0.62, the flow of r12 otherwise)
was taken through the tree stage and global routing, and stopped in detailed
routing. Two faults showed there.

- The clock split found the trunk below the root buffer at 198.7 ps in its
  estimate and copied the root to the centre of its loads. The ``clk`` port
  then drove 34 fF at 223 ps, and every register's clock came about 70 ps
  later (602 against 531 ps at one lane register). The root now stays beside
  the pin and the trunk gets a repeater (198.7 to 38.5 ps), which left the
  register-to-register slacks unchanged, since both ends moved together.
- The placement spread the units. The tenth to ninetieth percentiles of each
  unit's cells covered 30 to 60% more area than in run r12 (engine 0: 57 x
  22 um against 35 x 17 um), the tree stage started its repair from -154 ps
  of setup (r12: -57.7 ps) and inserted 3,920 hold buffers. With ideal clocks
  the placed stages were far under r12's:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - stage (SS, ideal clocks, placed, estimated parasitics)
     - r12
     - r13, density 0.62
     - r13, density 0.70
   * - m+1 read address
     - +460.5
     - +303.9
     - +375.2
   * - m+3 read data
     - +240.6
     - +178.9
     - +226.4
   * - m+4 segment
     - +461.8
     - +258.4
     - +379.6
   * - m+5 lane load
     - 
     - +331.8
     - +312.0
   * - m+6 lane tree
     - +139.3
     - +25.2
     - +206.3
   * - m+7 lane write
     - +187.5
     - +35.9
     - +289.3
   * - n+1 engine read
     - +214.1
     - +186.4
     - +195.4
   * - n+2 engine accumulate
     - +122.5
     - +53.0
     - +63.6
   * - n+10 engine residual
     - +175.7
     - +38.1
     - +127.3

(r12's lane load stage ended on ``window``, a register the new RTL no longer
has, so the check of that stage found nothing on r12's database with the
new names.) At the target density of 0.70 the same netlist placed compactly,
and the tree stage started its repair from +12.8 ps of setup. The run went on
from that placement; the placement at 0.62 was not routed to the end.

Tree stage
----------

::

   clock_macros: 5 macros clocked earlier
   clock_split: 33 nets over 50.0 ps before, 94 buffers, 6 stronger drivers, 1 nets over after
   clock_balance: g_gate_back\[0\].u_gate/gate from 413.7 to 465.7 ps against 469.6 ps, 2 buffers
   worst slack max 12.81                    (tree built, before repair)
   worst slack min -73.94
   [INFO RSZ-0046] Found 1154 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1351 hold buffers.

The repair's count is of insertions; the database holds 2,316 new hold
cells after it (``flow/trials/hold_table.tcl``), against 2,921 in run r12,
whose insertions and cells were equal. Grouped by the start and end of the
hold path through each cell, at FF with placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - start
     - end
     - cells
     - endpoints
     - slack before
   * - stream input
     - functional D (fill stage registers)
     - 1,199
     - 387
     - -33.7
   * - register, same clock branch
     - scan input
     - 528
     - 389
     - -3.4
   * - register
     - SRAM or register-file pin
     - 249
     - 130
     - -7.8
   * - ``scan_in`` port
     - scan input
     - 116
     - 32
     - -37.3
   * - register, other branch
     - scan input
     - 93
     - 46
     - -17.4
   * - register, other branch
     - functional D
     - 93
     - 72
     - +0.6
   * - register, same branch
     - functional D
     - 38
     - 28
     - -1.1

The largest group is still the stream inputs into the fill stage registers
(1,199 cells, 1,833 in r12 with the 20 ps margin). Their registers stand
about 18 um from the pins, so an input path is little more than its input
buffer, while the hold check sets the late capture clock against the early
launch over the full latency of about 250 ps with no reconvergence credit
for an input, which takes 42.6 ps at FF (median). Taking the margin off
removed about a third of the group; the rest is the input budget against the
clock latency, and no cell in the tree or the placement changes it. A larger
delay cell (HB4xp67, excluded from the repair) would take about half as many
cells in the estimate, at 25.8 ps of setup on the residual stage, and was not
tried in a run.

Swap stage
----------

The first pass of the swap stage, with the recovery at 250 ps, on the routed
layout (setup -8.8 ps in its session before the swaps)::

   swap: before stage spread 283.1 ps, from 47.0 to 330.1 ps
   swap: before leakage slow 2.525 mW, fast 1.284 mW
   swap: stage round 0, 1726 cells faster ... round 5, 13 cells faster
   swap: after raise stage spread 196.0 ps, from 129.6 to 325.6 ps
   swap: after raise leakage slow 2.577 mW, fast 1.288 mW
   swap: recovery 16937 cells one flavour slower, 5313 put back, 6 put back
   swap: recovery 14462 cells one flavour slower, 7538 put back, 9 put back
   swap: after stage spread 130.2 ps, from 129.6 to 259.8 ps
   swap: after recovery leakage slow 2.365 mW, fast 1.266 mW
   swap: after setup slow 8.0 ps, hold fast 0.7 ps, hold slow 25.3 ps

The raise moved 2,552 cells to a faster threshold and lifted every stage but
two to the floor: the residual stage stopped at +129.6 ps and the read data
stage at +173.2 ps with their paths at SLVT. The recovery then brought the
read address stage from +318.7 to +259.8 ps and the segment stage from
+325.6 to +252.0 ps, and left the spread at 130.2 ps in the session, 10.2 ps
over the target. The upper end was the recovery's own floor, so the recovery
floor came down to 225 ps and the swap stage ran again on the same routed
layout (the later stages were stopped and redone).

The second pass, with the recovery at 225 ps, on the same layout::

   swap: after raise stage spread 196.0 ps, from 129.6 to 325.6 ps     (as in the first pass)
   swap: recovery 20830 cells one flavour slower, 6988 put back, ...
   swap: recovery 17856 cells one flavour slower, 10518 put back, 12 put back
   swap: after stage spread 131.6 ps, from 128.3 to 259.9 ps
   swap: after recovery leakage slow 2.265 mW, fast 1.255 mW
   swap: port registers 655, worst 78.6 ps from the mean 418.4 ps
   swap: 58867 threshold swaps

The read address stage stayed at +259.9 ps: its worst path was all RVT after
the first recovery round and has no slower threshold, so the lower recovery
floor moved only the segment stage (+252.0 to +244.8 ps). The residual stage
lost 1.3 ps (+129.6 to +128.3 ps) although none of its cells was slowed, from
the changed input load and slew of slowed cells beside its path, so the
recovery did lower the least stage slack, by 1.3 ps. The recovery took the
leakage at SS from 2.577 to 2.265 mW in the session (12%), against 2.365 mW
with the floor at 250 ps.

Port skew
---------

The port registers' clock arrivals came out far wider than in run r12. Before
any swap the worst lay 121.7 ps from the mean at SS (r12: 62.9 ps), and eight
passes of clock-cell swaps left it at 78.6 ps, against the sign-off limit of
44.45 ps. The three registers over the limit are the last registers of scan
chains, which drive ``scan_out`` and count as port registers:
``u_reference_read/request_window[0]`` and ``[1]`` and
``u_reference_read/pair_q[114]``. The clock path of ``request_window[0]``
(chain 29) runs through five series buffers of the clock split below the
front-end gate (``clksplit_497653``, ``clksplit_517655``, ``clksplit_347638``,
``clksplit_367640``, ``clksplit_377641``), and arrives at 527.8 ps with
placement parasitics against a mean of about 420 ps. The split's bisection
adds a level at each halving of a far group of loads, and at the density of
0.70 the reference read's chain ends sat at the end of the longest such
chain. Threshold swaps on clock cells move about 4 ps a step and could not
take back 100 ps.

ECO
---

::

   eco: 0 pins over 304.0 ps, 1 nets of several loads over it, 22 hold endpoints under 8.0 ps
   eco: 22 delay cells, 0 hold endpoints left
   eco: net u_decision/net5193 split, 40 of 79 loads on splitfix_23
   eco: 23 new cells, 62 cells beside them
   eco: 109 nets to route again
   [INFO DRT-0199]   Number of violations = 692.   ...   = 0.

Eighteen of the 22 delay cells went to SRAM write-data pins and four to scan
inputs. The stage took 32 minutes, 25 of them in the incremental route.

Stage slack
-----------

At SS in func mode with the final SPEF (``make check-stage-slack``)::

   stage m+1 read address: worst 259.3 ps over 40 endpoints, u_sequencer/ref_rd_row0[0] to u_reference_read/sram_rd_addr_even[6]
   stage n+10 engine residual: worst 128.5 ps over 333 endpoints, u_source_select/src_pixels[121] to g_pair[7].u_engine/res_row[35]
   FAIL spread SS func: 130.8 ps from n+10 engine residual (128.5) to m+1 read address (259.3), limit 120 ps

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage (SS, sign-off parasitics)
     - r12
     - r13
     - change
   * - m+1 read address
     - +364.7
     - +259.3
     - -105.4
   * - m+3 read data
     - +200.8
     - +173.1
     - -27.7
   * - m+4 segment
     - +285.6
     - +244.8
     - -40.8
   * - m+5 lane load
     - +306.8
     - +217.8
     - -89.0
   * - m+6 lane tree
     - +200.2
     - +189.4
     - -10.8
   * - m+7 lane write
     - +155.5
     - +224.6
     - +69.1
   * - n+1 engine read
     - +198.7
     - +215.6
     - +16.9
   * - n+2 engine accumulate
     - +199.8
     - +212.4
     - +12.6
   * - n+10 engine residual
     - +178.5
     - +128.5
     - -50.0

The lane write stage, the lower end in r12, gained 69.1 ps with the kept
prefix and now sits inside the window. The upper end came down by 105.4 ps:
the read address stage's worst path is now the moved add
(``ref_rd_row0`` to ``sram_rd_addr_even``, LVT cells), as the design review
predicted (U1), and the lane load stage took the Booth recoding. The residual
stage is the new lower end. Its worst path starts at the ``src_pixels``
register in the source select, whose broadcast to the nine engines takes
about 90 ps of buffered wire (536.4 to 645.5 ps), and then runs through the
folded carry-save level and the add, thirteen SLVT cells. In r12 the source
pixel entered at the last subtraction; the fold moved the broadcast to the
head of the path, which cost the 50 ps that the stage lost. The read data
stage (m+3) stayed at +173.1 ps, under the floor, with its cells at SLVT.

Sign-off
--------

Inside the make::

   PASS  slack        36 of 36 items passed, 167 s
   FAIL  clocks       13 of 16 items passed, 600 s
         fail port_skew/func/SS/clk: 0.078522 ns (at most 0.04445), u_reference_read/request_window[1]$_DFFE_PP_/CLK at 0.4974, mean 0.4188; 3 of 642 port registers over
   FAIL  record       19 of 20 items passed, 0 s
         fail wire_length_um: 6.2341e+05, recorded as 6.0909e+05 (within 1.22e+04)
   FAIL  rebuilt      0 of 5 items passed, 0 s
   SIGNOFF FAIL ifs (not signed off): 26 passed; failed: clocks, rebuilt, record; not applicable: lock, frozen, antenna, levels, faults

Every other check passed: function on RTL and both netlists with the two new
bench runs, equivalence, setup and hold at every corner and mode, electrical
limits, power, IR drop, DRC and LVS. ``rebuilt`` and ``record`` compare with
release 1.0's views and figures, which stay committed, since this layout is
not a release. The port-skew miss is the one failure of the layout itself.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r12
     - r13
   * - setup, worst at SS
     - +21.2 ps
     - +10.3 ps
   * - hold, worst at FF
     - +4.6 ps
     - +7.4 ps
   * - port skew at SS
     - 35.4 ps
     - 78.5 ps
   * - mean clock arrival at SS
     - 391.3 ps
     - 418.8 ps
   * - cells (final, without taps, fillers and decaps)
     - 87,742
     - 86,935
   * - cells at synthesis
     - 84,836
     - 85,300
   * - power at TT, leakage
     - 80.7 mW, 1.38 mW
     - 80.0 mW, 1.33 mW
   * - IR drop
     - 1.63%
     - 1.61%
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 27 of 30, 16 of 20

Own checks
----------

::

   PASS utilization: 55.12% at the floorplan (cells 11108, macros 9270 um2 in a core of 36970 um2), at least 53%
   PASS slvt share: 10914 of 86935 cells (12.6%), at most 35%
   PASS scan chains: 32 chains of 28 to 338 flops, ring_clk on [30, 31] only
   idle/load standard-cell power 11.0% (limit 15%)
   main compare: 32 of 32 chains pass                 (scan shift, 676 shift cycles)
   FAIL clk SS func: 2 pins over the limit (0 port, 2 buffer, 0 gate, 0 macro, 0 register), worst 68.2 ps at clkload266/A, register clock pins at most 37.5 ps
     over 67.7 ps clkbuf_1_1_0_clk_front/A (buffer)
   FAIL clk TT func: ... worst 64.5 ps at clkload266/A
   FAIL clk FF func: ... worst 64.9 ps at clkload266/A
   FAIL spread SS func: 130.8 ps from n+10 engine residual (128.5) to m+1 read address (259.3), limit 120 ps
   FAIL u_reference_read/pair_valid[0]$_DFF_P_: 45 loads      (and [1] to [3])
   FAIL u_reference_read/pair_offset[28]$_DFFE_PP_: 34 loads
   FAIL fanout: 5 over the limit; 10192 datapath registers of 10195, worst 45 loads, limit 32

Two checks that release 1.0 passes fail here. The clock-slew misses are two
tree-buffer inputs: ``clkload266`` (a CKINVDCx16 load on a net of the clock
split's BUFx16f ``clksplit_257629``) and the first buffer below the front-end
gate's root; the split's estimate had left only the fill gate's output over
50 ps (51.3 ps), so these nets came out longer when routed. The fanout
misses are the reference read's ``pair_valid`` copies, each of which
enables a 22-bit slice of ``seg_pixels``, and one ``pair_offset`` copy. The
reference read's RTL changed only by the window-row add, but its synthesis
mapped the enables differently from r12's, whose worst register had 31
loads. Neither was analysed further in this run.

The layout is in ``runs/img/r13_final.png``; the first placement at 0.62 and
r12's detailed placement are in ``runs/img/r13t_dplace.png`` and
``runs/img/r12_dplace.png``.

Next
----

- Port skew: keep port registers, the scan-chain ends among them, off the
  clock split's series levels, or end the chains on registers near the mean.
- Fanout: narrower slices for the reference read's ``pair_valid`` and
  ``pair_offset`` copies. Clock slew: the split's estimate against the
  routed length of those two nets.
- Spread: register the source pixels beside each engine before the
  residual's cycle, or put the subtraction back after the add as a
  carry-select, to lift the residual stage by the 10.8 ps that are missing.
