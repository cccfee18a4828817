r19: release 1.5, a repeatable build
====================================

Run r19 is release 1.5. It builds release 1.4's RTL and clock schedule with
a flow whose results no longer follow the checkout's path, the tools'
environment or the heap (specification, Flow stages, Repeatable build), the
scan chains stitched by clock gate and schedule group, and late ungated
port registers moved higher up the clock tree (Clock tree, Late port
registers). ``make signoff`` ran once, uninterrupted, at the Makefile's
default of eight threads, in a clean clone of commit da1387c at
/var/cache/prestwick-ifs/r19rel/main, a path other than main's checkout, with
no stage script changed during the run. A second clean clone of the same
commit at /var/cache/prestwick-ifs/r19twin/main (the twin) ran ``make grt``
beside it. The trials before it are in runs/r19t_trials_vt4.rst.

.. image:: img/r19_final.png
   :width: 800

The make started at 23:41:43 and wrote the GDS at 01:51:51 (2 h 10 min):
synthesis 2.5 min, floorplan to pins 3 min, placement 4 min, the tree stage
10.5 min, global routing 6.5 min, detailed routing 37.5 min, the swap stage
16.5 min, the ECO 46 min in two passes, fill and GDS 4 min. The views, the
sign-off command and the own checks followed; the make ended at 02:32:22
(2 h 51 min) with failure on the sign-off run alone (``rebuilt``, against
release 1.4's views).

Repeatable build
----------------

The twin and r19 were compared stage by stage with
``flow/trials/compare_builds.sh r19rel/main/build/flow/vt4
r19twin/main/build/flow/vt4 OUT`` (a DEF written from each database and its
MD5; the netlist as a file)::

   compare: synth.v equal 20139d08f7d72d857af8ed6e8de360c0
   compare: pins.def equal b121fc40b36b596ee662c9e0307a4a3f
   compare: place.def equal d3439d019609c95a9c7368df7a07e9b8
   compare: dplace.def equal 738814e100ea8e1d1e599224d5e297f0
   compare: cts.def equal 7cc7baf0833e707438f57ead4525e079
   compare: grt.def equal 2847222fa3b22119df3a212bd46aee0b

ORFS's own checksums of each stage's database were equal too, from
synthesis to global routing. The placement equals that of run r19b (commit
e3f08d2), since the commits between change tree-stage scripts and
documents only. For any later rebuild of commit da1387c, r19's files read
(the stages after global routing were built once):

::

   20139d08f7d72d857af8ed6e8de360c0  synth.v   (netlist after synthesis)
   609ddf06366da278792b2e265b6335d4  final.v   (final netlist)
   06dc32eb391aada915ee7a7cc675a063  final.def (routed DEF, with fill)
   4c7898fbab66cd6db99f05f7604d3c49  final.gds (flow/trials/gds_digest.py: MD5 with the dates zeroed)
   dc2fa305227330857ad887d247059d75  final.gds (MD5 of the file, which carries its write time)

The twin stopped after global routing, since a second detailed route beside
r19's needs some 30 GB more than the machine's 47 GB allow; the files after
routing are compared with a later rebuild only.

Tree stage
----------

From the twin's database, which equals r19's (``flow/trials/judge_tree.sh``)::

   clock_schedule: 808 registers, 4 gate copies for the earlier groups 1 trunk levels up, 94 leaf buffers for the later groups
   clock_balance: target 398.5 ps, the mean of u_gate_front/gate
   clock_schedule: schedule-70 429 registers at 351.9 ps, -46.7 ps from the target 398.5 ps
   clock_schedule: schedule+45 324 registers at 440.3 ps, +41.7 ps from the target 398.5 ps
   clock_schedule: schedule+40 55 registers at 444.4 ps, +45.8 ps from the target 398.5 ps
   port_clock: 620 port registers, mean 391.9 ps, 18 over 30 ps after it (worst +70.5 ps), 18 moved to 6 leaves of their own, 0 left (gated or no net reached by the mean); worst now 34.6 ps from the mean
   [INFO RSZ-0032] Inserted 2149 hold buffers.
   gate_enable: 33 gates (clk 33, ring_clk 0), 0 untimed, worst enable 110.8 ps at u_gate_fill/gate_copy2, minimum 50 ps
   predict: top 300.6 ps, floor 190.6 ps, n+10 174.5 ps, raises n+1 44.7, n+2 16.9, predicted spread 126.1 ps

The stage table at the tree stage read m+1 +240.1, m+3 +290.6, m+4 +316.3,
m+5 +319.0, m+6 +229.6, m+7 +315.0, n+1 +145.9, n+2 +173.7 and n+10
+184.5 ps. By the plan's rule, which holds the residual stage at its routed
figure, the predicted spread is 126.1 ps, over the 110 ps at which the plan
routes; with n+10 raisable like n+1 and n+2 (its worst paths hold 6 or 7
RVT cells of 9 to 11) it is 110.0 ps. The release was routed on the second
reading (runs/r19t_trials_vt4.rst).

Hold buffers by group at FF (``hold_table.tcl``), 2,149 in all (r18:
2,606)::

   buffers  start                     end                             r18
      1316  stream input              functional D                   1529
       537  register, same branch     scan input (SI)                 823
       109  scan_in port              scan input (SI)                 113
        91  register, same branch     functional D                     23
        84  register, other branch    scan input (SI)                  54
        11  register                  SRAM or register file pin        12
         1  register, other branch    functional D                     52
      2149  total                                                    2606

The clk tree by kind at TT (``clock_power.tcl``, no activity file, for
comparison with r18's tree stage in the same table)::

   kind                                      cells        mW   r18 cells     mW
   tree levels                                 961    14.220         958 14.042
   schedule: later groups' leaves               94     0.986          96  1.004
   schedule: copies' levels                     36     0.547          37  0.561
   schedule: balance buffers                   188     0.521         192  0.530
   gates                                        29     0.344          30  0.354
   balance buffers of the gates' groups         48     0.189          33  0.147
   split buffers                                11     0.144          11  0.136
   other clk cells (the port leaves among them) 10    0.200           3  0.107
   schedule: gate copies                         4     0.034           4  0.034
   clk tree, all                              1381    17.184        1364 16.914
   of it the schedule's                        322     2.087         329  2.128

Routing and swap
----------------

Global routing had no overflow (681,477 um estimated) and inserted 78 hold
buffers (r18: 69); detailed routing ended with no violations at 542,756 um.
The swap stage read::

   swap: before stage spread 190.6 ps, from 128.2 to 318.8 ps       (r18: 188.0, from 150.9 to 338.9)
   swap: port registers 659, worst 31.6 ps from the mean 353.7 ps    (r18: 48.2 before its passes, 36.0 after)
   swap: probe 1 at 255.0 stage spread 172.2 ps, from 128.1 to 300.3 ps
   swap: probe 1 top 300.3 ps, raise floor 190.3 ps, recovery threshold 200.3 ps
   swap: after raise stage spread 126.3 ps, from 192.5 to 318.8 ps
   swap: after stage spread 107.8 ps, from 192.5 to 300.3 ps
   swap: after recovery leakage slow 2.199 mW, fast 1.246 mW        (r18: 2.348, 1.261)
   swap: 56086 threshold swaps

The port registers needed no pass: the routed worst was 31.6 ps, under the
swap stage's 34 ps. The raise took n+1 from +128.2 to +193.7 ps, n+2 from
+168.0 to +192.5 ps and n+10 from +158.3 to +193.5 ps: the residual stage,
which the plan's rule had held at its routed figure, reached the floor like
the others. The recovery brought the top, m+3, to the probe's +300.3 ps.

ECO
---

::

   eco: 0 pins over 304.0 ps, 0 nets of several loads over it, 20 hold endpoints under 8.0 ps
   eco: stage floor 190.3 ps
   eco: 20 delay cells, 0 hold endpoints left
   eco: routed, 2 hold endpoints under 8.0 ps at fast, worst 8.0 ps
   eco: 2 delay cells, 0 hold endpoints left                         (second pass)
   eco: routed, 0 hold endpoints under 8.0 ps at fast, worst 8.0 ps
   eco: routed stage spread 107.6 ps, from 192.7 to 300.3 ps

The first pass's routed result left two endpoints a fraction under 8 ps,
so the second pass mended them from that result.

Sign-off
--------

Inside the make::

   PASS  record       20 of 20 items passed      (release 1.4's figures)
   FAIL  rebuilt      0 of 5 items passed        (release 1.4's views)
   SIGNOFF FAIL ifs (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

With r19's views committed by ``make handoff`` (commit db0755c), ``signoff
run --record`` ran in the clone brought forward to that commit, and
``signoff run --release`` in it brought to the record commit 996fc11 (the
commits after da1387c change documents, trial scripts, views and
runs/signoff.csv only)::

   SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, levels, faults, record    (--record)
   SIGNOFF PASS ifs: 30 passed; not applicable: frozen, antenna, levels, faults            (--release)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r18 (release 1.4)
     - r19
   * - setup, worst at SS
     - +41.5 ps
     - +46.0 ps (``g_pair[6].u_engine/res_row[27]`` to
       ``g_pair[6].u_satd/transform[9]``)
   * - hold, worst at FF
     - +8.0 ps
     - +8.1 ps (``scan_in[10]`` to
       ``g_pair[1].u_engine/lane_tree[3].accum_carry[8]``'s scan input, in
       both modes)
   * - port skew, SS, TT, FF (limit 44.45 ps)
     - 38.4 ps at SS
     - 31.4, 24.7, 20.6 ps (``u_fill/src_fill_error``, a register that
       ``port_clock`` moved), 648 port registers
   * - mean clock arrival of ``clk`` at SS
     - 353.1 ps
     - 353.7 ps
   * - clock slew (sign-off, TT)
     - 46.3 ps
     - 27.0 ps (``u_fill/src_stage_data[69]``)
   * - cells at synthesis, final
     - 85,861, 88,237
     - 85,861, 87,851
   * - wire length
     - 535,980 um
     - 542,771 um
   * - power at TT
     - 82.9 mW
     - 83.1 mW
   * - of it clock tree cells (``flow/trials/clock_cells_power.py``)
     - 11.46 mW (1,377 cells; its record: 11.5 mW, 1,373)
     - 11.84 mW (1,393 cells); the sign-off's clock group 11.94 mW (r18:
       11.53)
   * - leakage at TT
     - 1.34 mW
     - 1.31 mW
   * - IR drop
     - 1.93%
     - 1.92%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.8%, 99.2%
     - 99.8%, 99.2%

The power and IR figures take the SRAM and register-file models' power from
their typical-only Liberty and are estimates.

Stage slack
-----------

At SS with the final parasitics (``make checks``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - stage
     - r18
     - r19 tree stage
     - r19 before the swaps
     - r19
   * - m+1 read address
     - +229.3
     - +240.1
     - +230.8
     - +231.7
   * - m+3 read data
     - +316.1
     - +290.6
     - +314.6
     - +300.3
   * - m+4 segment
     - +282.9
     - +316.3
     - +297.8
     - +278.7
   * - m+5 lane load
     - +324.4
     - +319.0
     - +311.6
     - +279.6
   * - m+6 lane tree
     - +215.4
     - +229.6
     - +232.1
     - +200.4
   * - m+7 lane write
     - +249.3
     - +315.0
     - +318.8
     - +224.3
   * - n+1 engine read
     - +218.4
     - +145.9
     - +128.2
     - +193.9
   * - n+2 engine accumulate
     - +214.4
     - +173.7
     - +168.0
     - +192.7
   * - n+10 engine residual
     - +225.3
     - +184.5
     - +158.3
     - +193.8
   * - spread
     - 110.0
     - 173.1
     - 190.6
     - 107.6

The spread is 107.6 ps, from the engine accumulate stage at the raise floor
(+192.7 ps) to the read data stage (+300.3 ps), inside the window that the
swap stage set.

Own checks
----------

::

   PASS utilization: 55.51% at the floorplan (cells 11254, macros 9270 um2 in a core of 36970 um2), at least 53%
   PASS slvt share: 5802 of 87851 cells (6.6%), at most 35%
   PASS scan chains: 32 chains of 28 to 349 flops, ring_clk on [30, 31] only
   idle/load standard-cell power 12.7% (limit 15%)
   PASS clk SS func: worst 56.3 ps at g_kernel[1].g_strip[0].u_tb/memory/regfile/rclk, register clock pins at most 30.6 ps, limit 60 ps
   PASS clk TT func: worst 48.0 ps at g_kernel[1].g_strip[0].u_tb/memory/regfile/rclk, register clock pins at most 27.0 ps
   PASS clk FF func: worst 44.0 ps at g_kernel[1].g_strip[0].u_tb/memory/regfile/rclk, register clock pins at most 26.3 ps
   PASS fanout: 10517 datapath registers of 10520, worst 30 loads, limit 32
   PASS spread SS func: 107.6 ps from n+2 engine accumulate (192.7) to m+3 read data (300.3), limit 120 ps

Every own check passed on the final layout with its self-test (the
tree-stage enable check's, the strap check's, the floorplan checks' on
broken copies among them), the four-state reset check, the internal rules
and the scan shift through every chain included. The make ended with
failure on the sign-off run alone (``rebuilt``).

Left
----

* Hold buffers at the tree stage 2,149 (r18: 2,606; release 1.3: 1,354):
  1,316 on stream inputs and 730 on scan inputs, against goals of 153 and
  247 that the trials missed (runs/r19t_trials_vt4.rst).
* The clock tree's cells 11.84 mW against r18's 11.46 mW by the same count,
  and the block 83.1 mW against a goal of 81.5 mW.
* The tree stage's prediction by the plan's rule was 126.1 ps; the release
  was routed on the reading with the residual stage raisable, which the
  swap stage bore out (n+10 +193.8 ps at sign-off).
* The twin stopped after global routing; the files after it are compared
  with a later rebuild only.
