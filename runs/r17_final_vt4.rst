r17: release 1.3, the register files' read data per engine, their clock branch and their straps
===============================================================================================

Run r17 builds the three layout changes planned in the specification (Stage
budget, Engine accumulate stage after release 1.2) and judged on run r16's
placement in runs/r17t_trials_vt4.rst: a buffer for each engine on every
register-file read-data net, the register-file gates on a clock branch from
the top trunk level's input, and M5 straps of each register file's own.
``make signoff`` ran once, uninterrupted, at the Makefile's default of eight
threads, in a clean clone of commit 5685b5c, with no stage script changed
during the run. The RTL is release 1.2's. The netlist was synthesized
without the platform's repeatable-build switch, which main sets from commit
7ceb7ab on, so this layout is rebuilt from its own commit only.

.. image:: img/r17_final.png
   :width: 800

The make started at 09:33 and wrote the final database at 12:11 (2 h 38 min
to GDS): synthesis 3 min, floorplan to pins 3 min, placement 5 min, the tree
stage 10 min, global routing 9 min, detailed routing 44 min, the swap stage
22 min, the ECO 57 min in two passes, fill and GDS 5 min. The views, the
sign-off command and the own checks followed; the make ended at 13:10
(3 h 37 min).

Tree stage
----------

::

   rdata_buffer: 456 BUFx4f_ASAP7_75t_SL buffers on 156 register-file read-data nets, 20 loads left on the register files' pins
   clock_tree: register-file branch on clktree_trunk_repeat_946_net (trunk level 4 input), head beside its buffer, 87.5 um from the gates' centre
   clock_tree: 27 heads and 3 register-file gates, trunk buffers 11 / 4 / 2 / 1 by level, 8 repeaters, 950 buffers
   clock_macros: g_kernel\[0\]... from 214.2 to 214.2 ps (wanted 61.0 earlier; read 189.0, write 400.0, enable 12.7 ps)
   clock_macros: g_kernel\[1\]... from 213.8 to 213.8 ps (wanted 82.8 earlier; read 167.2, write 321.7, enable 68.1 ps)
   clock_macros: g_kernel\[2\]... from 226.7 to 226.7 ps (wanted 50.1 earlier; read 199.9, write 314.4, enable 165.8 ps)
   clock_balance: target 402.2 ps, the mean of u_gate_decision/gate
   [INFO RSZ-0032] Inserted 1354 hold buffers.
   worst slack max 12.21
   worst slack min 8.64

The placement is this run's own draw: it is not r16's (runs/r17t_trials_vt4.rst),
so the tree stage's figures compare two placements as well as two flows.
Insertion delay at SS with placement parasitics after the tree stage
(``flow/trials/tree_table.tcl``; a group's gate copies taken together,
minimum / mean / maximum in ps, series levels from the ``clk`` port):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - group
     - r16
     - r17
   * - all registers
     - mean 411.8, 13-15 levels
     - mean 396.7, 13-14 levels
   * - ungated
     - 371.7 / 407.4 / 439.1, 13-14
     - 370.0 / 406.8 / 440.7, 13-14
   * - port registers, worst from the mean
     - 40.0
     - 43.4 (``u_ring_node/cfg_wdata[39]``)
   * - register files' gates
     - 329.4 to 355.5, 10-11 levels
     - 273.4 to 283.9, 9 levels
   * - balance target, hold buffers
     - 412.1, 1,507
     - 402.2, 1,354

With the tree built, ``clock_macros`` read the enable of kernel 0's gate at
+12.7 ps and kernel 1's at +68.1 ps, below the 100 ps that the plan keeps:
the path runs from the reset synchronizer's output through the placement's
reset buffers (slews up to 104 ps) to a BUFx2 that drives the ICGx8DC's
enable pin on 22.1 fF, where the gate's setup is 93.4 ps. After the tree
stage's repair it read +12.2 ps; on the final layout with the sign-off's SS
parasitics it reads +72.9 ps (kernel 1: +103.8 ps, kernel 2: +172.9 ps).
Design review X1.

Hold buffers by group at FF with placement parasitics
(``flow/trials/hold_table.tcl``)::

   start                      end                          r16    r17
   stream input               functional D                 888    717
   register, same branch      scan input                   388    374
   scan_in port               scan input                   128    115
   register, other branch     functional D                  58     80
   register, other branch     scan input                    30     37
   register, same branch      functional D                   8     19
   register                   SRAM or register-file pin      4      8
   result input               functional D                   4      2
   scan control port          SE                             ..     2
   total                                                 1,507  1,354

Stage table at the tree stage (SS, placement parasitics): m+1 +351.9, m+3
+311.0, m+4 +364.7, m+5 +416.8, m+6 +213.6, m+7 +308.6, n+1 +154.7, n+2
+168.7, n+10 +200.9 ps (r16: n+1 +119.8, n+2 +136.5). The worst n+2 path no
longer starts at a register file: it runs inside an engine, from
``booth_negative[15]`` to the lane tree.

Routing and swap
----------------

Global routing had no overflow (668,529 um estimated) and inserted 334 hold
buffers (r16: 78); detailed routing ended with no violations and 532,951 um
of wire (r16: 526,970 um). The swap stage read::

   swap: before setup slow 40.7 ps, hold fast -0.4 ps, hold slow 15.7 ps
   swap: before stage spread 272.5 ps, from 139.4 to 411.8 ps       (r16: 303.9, from 88.2)
   swap: before stage n+2 engine accumulate 174.5 ps                (r16: 97.6)
   swap: after raise stage spread 220.7 ps, from 191.1 to 411.8 ps
   swap: after stage spread 189.3 ps, from 191.1 to 380.4 ps
   swap: after recovery leakage slow 2.595 mW, fast 1.288 mW
   swap: after setup slow 37.1 ps, hold fast 4.4 ps, hold slow 26.5 ps
   swap: port registers 659, worst 34.6 ps from the mean 357.9 ps
   swap: 57072 threshold swaps

Routed and before the swaps, n+2 read +174.5 ps against r16's +97.6 ps. Its
worst path there starts at kernel 1's register file and runs through a
placement buffer (BUFx2, 13 loads) that ``rdata_buffer`` left on the pin
(design review X4)::

   268.7 ^ g_kernel[1].g_strip[0].u_tb/memory/regfile/rclk
   508.5 v .../regfile/rdata_out[12]       239.8 ps, 3 loads, 20.4 fF
   581.8 v place6011/Y (BUFx2_ASAP7_75t_L)  73.3 ps, 13 loads
   1008.6 v g_pair[1].u_engine/lane_tree[0].accum_sum[16]/D    (eight R and SLVT gates)
   1220.1 ^ capture clock, slack 174.5 ps

The raise lifted the lane tree, engine read and engine accumulate stages to
the 245 ps floor. The engine residual stage (n+10) stopped at +191.1 ps and
is the new low end; its worst path has every cell SLVT::

   382.9 ^ g_pair[3].u_engine/lane_tree[2].accum_carry[13]/CLK    launch clock
   509.7 ^ .../accum_carry[13]/QN (SDFHx1)   126.9 ps, 6 loads, 12.8 fF, slew 169.0 ps
   975.1 ^ g_pair[3].u_engine/res_row[23]/D    twelve SLVT gates
   1208.0 ^ capture clock (319.0 ps after the edge), slack 191.1 ps

The capture register is clocked 63.9 ps before the launch register: the
engine's lane-tree registers and its residual registers hang below
different gate copies of the back-end gates. In r16 the same stage reached
the floor (+245.3 ps).

ECO
---

::

   eco: 0 pins over 304.0 ps, 0 nets of several loads over it, 21 hold endpoints under 8.0 ps
   eco: 21 delay cells, 0 hold endpoints left
   eco: routed, 1 hold endpoints under 8.0 ps at fast, worst 7.6 ps
   eco: 1 delay cells, 0 hold endpoints left                       (second pass)
   eco: routed, 0 hold endpoints under 8.0 ps at fast, worst 8.0 ps

The first pass's own extraction of its routed result found one endpoint at
7.6 ps, so the second pass ran and mended it; no DRT-1231 stop.

Sign-off
--------

Inside the make::

   PASS  slack        36 of 36 items passed, 204 s
   PASS  ir           2 of 2 items passed, 710 s
   PASS  clocks       16 of 16 items passed, 734 s
   PASS  record       20 of 20 items passed      (release 1.2's figures)
   FAIL  rebuilt      0 of 5 items passed        (release 1.2's views)
   SIGNOFF FAIL ifs (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

With r17's views committed by ``make handoff`` (commit 84f4d71), ``signoff
run --record`` (in the clone at 84f4d71) and then ``signoff run --release``
(in the clone at the record commit f021997) on the same layout::

   SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, levels, faults, record    (--record)
   SIGNOFF PASS ifs: 30 passed; not applicable: frozen, antenna, levels, faults            (--release)

``--record`` wrote the figures to runs/signoff.csv (commit f021997), and
``--release`` compared them (``record``, 20 of 20). This layout is release
1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r16 (release 1.2)
     - r17
   * - setup, worst at SS
     - +45.3 ps
     - +34.9 ps (``res_ready`` to ``u_result_queue/res_data[39]``)
   * - hold, worst at FF
     - +8.0 ps
     - +7.9 ps (``job_data[7]`` to ``u_sequencer/queue_head[7]``)
   * - hold at the register files' pins, FF
     - +8.1 ps (a write-data pin)
     - +45.8 ps (kernel 0's ``wdata_in[51]``); from their read data
       +126.0 ps
   * - port skew at SS (limit 44.45 ps)
     - 28.9 ps
     - 34.6 ps (``u_ring_node/cfg_wdata[39]``)
   * - mean clock arrival of ``clk``, SS / TT / FF
     - 371.2 / 291.8 / 249.6 ps
     - 357.9 / 283.6 / 244.4 ps
   * - clock slew (sign-off, TT)
     - 26.0 ps
     - 23.9 ps (register clock pins)
   * - cells at synthesis, final
     - 85,861, 86,348
     - 85,861, 86,928
   * - wire length
     - 526,994 um
     - 532,975 um
   * - power at TT
     - 81.3 mW
     - 81.5 mW
   * - of it clock tree cells (buffers, gates)
     - 10.0 mW (1,029 cells)
     - 10.1 mW (1,020 cells)
   * - leakage at TT
     - 1.40 mW
     - 1.39 mW
   * - IR drop
     - 2.52% (VSS, kernel 0's register file)
     - 1.93% (VSS, kernel 1's register file); VDD 1.57% (kernel 0's)
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.8%, 99.2%
     - 99.8%, 99.2%

The hold figures at the register files' pins are read with the sign-off's
FF parasitics in the project's timing session (``flow/checks/session.tcl``).
The power and IR figures take the SRAM and register-file models' power from
their typical-only Liberty and are estimates. The clock tree's cells are
counted from the sign-off's per-instance power by the names of the tree's
buffers, the gates and their copies, the same count on both runs.

The IR drop fell from 2.52% to 1.93% with two pairs of straps over every
register file, but not to release 1.1's 1.61%. The worst points are still
the register files: VSS at kernel 1's file (128.6, 121.5) um and VDD at
kernel 0's (67.5, 121.9) um. Each file's current now reaches the M8 mesh only
through its own two M5 pairs and their six M5-to-M8 stacks a supply, since
the core grid's straps stop at its halo; in release 1.1 the core's straps
crossed the files and ran on.

Stage slack
-----------

At SS with the final parasitics (``make checks``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - stage
     - r16
     - r17
   * - m+1 read address
     - +287.3
     - +282.9
   * - m+3 read data
     - +356.2
     - +321.6
   * - m+4 segment
     - +291.1
     - +330.5
   * - m+5 lane load
     - +361.4
     - +380.4
   * - m+6 lane tree
     - +245.3
     - +245.0
   * - m+7 lane write
     - +258.9
     - +270.8
   * - n+1 engine read
     - +245.1
     - +241.0
   * - n+2 engine accumulate
     - +190.5
     - +245.0
   * - n+10 engine residual
     - +245.3
     - +191.1

The engine accumulate stage rose by 54.5 ps to the swap stage's floor, the
aim of the release. The spread did not close: 189.3 ps (r16: 170.9 ps), from
the engine residual stage at +191.1 ps to the lane load stage at +380.4 ps.
Both ends moved with this run's placement: the residual stage's capture
registers are clocked 63.9 ps before its launch registers (above), and the
lane load stage, all RVT after the recovery, rose by 19.0 ps. n+1 ended
4.1 ps under r16's figure, which the plan did not allow; it passed the
swap session at +245.4 ps, and the ECO's delay cells and reroute took the
rest.

Own checks
----------

::

   PASS utilization: 55.51% at the floorplan (cells 11254, macros 9270 um2 in a core of 36970 um2), at least 53%
   PASS slvt share: 12506 of 86928 cells (14.4%), at most 35%
   PASS scan chains: 32 chains of 28 to 349 flops, ring_clk on [30, 31] only
   idle/load standard-cell power 11.6% (limit 15%)
   PASS clk SS func: worst 57.2 ps at g_kernel[2].g_strip[0].u_tb/memory/regfile/rclk, register clock pins at most 28.6 ps, limit 60 ps
   PASS clk TT func: worst 48.9 ps at g_kernel[2].g_strip[0].u_tb/memory/regfile/rclk, register clock pins at most 23.9 ps
   PASS clk FF func: worst 44.9 ps at g_kernel[2].g_strip[0].u_tb/memory/regfile/rclk, register clock pins at most 22.4 ps
   run_check: clock_slew self-test passed
   PASS fanout: 10517 datapath registers of 10520, worst 30 loads, limit 32
   FAIL spread SS func: 189.3 ps from n+10 engine residual (191.1) to m+5 lane load (380.4), limit 120 ps

The clock-slew self-test ran inside the make in its corrected form and
passed (its broken copy failed). The four-state reset check, the internal
rules, the scan shift through every chain and the floorplan checks on the
final DEF passed with their self-tests. The make ended with failure on the
sign-off run (``rebuilt``, release 1.2's views) and on the stage-spread
check.
