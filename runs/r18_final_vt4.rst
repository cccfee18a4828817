r18: release 1.4, the clock schedule across the filter stages' boundaries
==========================================================================

Run r18 builds the clock schedule planned in the specification (Stage
budget, Clock schedule for release 1.4) in the form judged on the release
clone's placement in runs/r18t_trials_vt4.rst (trial q1): the lane
``digits`` below copies of the front-end gate clocked one trunk level
higher, ``pair_offset`` and ``res_row`` below leaves of their own brought
about 45 ps after the balance target, and the swap stage's raise floor set
110 ps under the top of the stage table. ``make signoff`` ran once,
uninterrupted, at the Makefile's default of eight threads, in a clean clone
of commit 01b2875 at the path of the first attempt (r18a), with no stage
script changed during the run. The RTL is release 1.2's.

.. image:: img/r18_final.png
   :width: 800

The make started at 16:36 and wrote the final database at 18:23 (1 h 47 min
to GDS): synthesis 3 min, floorplan to pins 3 min, placement 4 min, the tree
stage 13 min, global routing 7 min, detailed routing 36 min, the swap stage
15 min, the ECO 22 min in one pass, fill and GDS 4 min. The views, the
sign-off command and the own checks followed; the make ended at 19:02
(2 h 26 min).

The netlist is the one that the first attempt synthesized at the same path,
byte for byte, but global placement was not: its initial placement's
conjugate-gradient residual differs from the first iteration on (0.00063252
against 0.00071788 at the same HPWL), and a diff of the globally placed
instance lists has 166,078 lines. This run's own tree stage was therefore
judged again, from a copy of its database, while global and detailed
routing went on (below).

Tree stage
----------

::

   rdata_buffer: 23 placement buffers removed, 467 BUFx4f_ASAP7_75t_SL buffers on 156 register-file read-data nets, 1 loads left on the register files' pins
   clock_schedule: 808 registers, 4 gate copies for the earlier groups 1 trunk levels up, 96 leaf buffers for the later groups
   clock_split: 0 nets over 50.0 ps, and 3 more with longer wires
   clock_balance: target 396.4 ps, the mean of u_gate_front/gate
   clock_schedule: schedule-70 429 registers at 349.8 ps, -46.6 ps from the target 396.4 ps
   clock_schedule: schedule+45 324 registers at 437.9 ps, +41.5 ps from the target 396.4 ps
   clock_schedule: schedule+40 55 registers at 443.0 ps, +46.7 ps from the target 396.4 ps
   [INFO RSZ-0032] Inserted 2606 hold buffers.
   gate_enable: 34 gates (clk 34, ring_clk 0), 0 untimed, worst enable 77.5 ps at u_gate_fill/gate, minimum 50 ps

The stage table at the tree stage (SS, placement estimate; the same scripts
as the trials) read m+1 +273.8, m+3 +308.6, m+4 +315.3, m+5 +344.6, m+6
+221.1, m+7 +305.6, n+1 +188.8, n+2 +162.1 and n+10 +248.5 ps. By the
plan's rules the top is m+3 at +318.6 ps, the floor +208.6 ps, n+10
+238.5 ps, and the raises 46.5 ps (n+2) and 19.8 ps (n+1): a predicted
spread of 110.0 ps. Mean insertion 390.7 ps, levels 7 to 15. The port
registers lay 339.7 to 442.7 ps, 52.0 ps at most from the mean, more than in
any trial; the swap stage's port-skew pass brought them to 36.0 ps.

Hold buffers by group at FF (``hold_table.tcl``), 2,606 in all (r17:
1,354)::

   buffers  start                     end
      1529  stream input              functional D
       823  register, same branch     scan input (SI)
       113  scan_in port              scan input (SI)
        54  register, other branch    scan input (SI)
        52  register, other branch    functional D
        23  register, same branch     functional D
        12  register                  SRAM or register file pin

Routing and swap
----------------

Global routing had no overflow (675,305 um estimated) and inserted 69 hold
buffers (r17: 334); detailed routing ended with no violations. The swap
stage read::

   swap: before stage spread 188.0 ps, from 150.9 to 338.9 ps       (r17: 272.5, from 139.4 to 411.8)
   swap: probe 1 at 255.0 stage spread 177.5 ps, from 146.9 to 324.4 ps
   swap: probe 1 top 324.4 ps, raise floor 214.4 ps, recovery threshold 224.4 ps
   swap: after raise stage spread 130.5 ps, from 214.4 to 345.0 ps
   swap: after stage spread 110.0 ps, from 214.4 to 324.4 ps
   swap: after recovery leakage slow 2.348 mW, fast 1.261 mW        (r17: 2.595, 1.288)
   swap: port registers 659, worst 36.0 ps from the mean 353.1 ps
   swap: 56977 threshold swaps

One probe sufficed: the threshold that it derived (224.4 ps) lies under the
probe's 255 ps. The raise took n+1 from +170.5 to +218.0 ps and n+2 from
+146.9 to +214.4 ps with 106 cells made faster, and the recovery at 224.4 ps
brought m+1, m+7 and n+10 down to +229.3, +249.3 and +225.3 ps and the top,
m+5, to +324.4 ps, the probe's figure exactly.

ECO
---

::

   eco: stage floor 214.4 ps
   eco: before stage spread 110.0 ps, from 214.4 to 324.4 ps
   eco: 2 delay cells, 0 hold endpoints left
   eco: after delay cells stage spread 110.0 ps, from 214.4 to 324.4 ps
   eco: routed, 0 hold endpoints under 8.0 ps at fast, worst 8.0 ps
   eco: routed stage spread 110.0 ps, from 214.4 to 324.4 ps

Neither delay cell sat on a filter-stage endpoint, and the routed result
needed no second pass.

Sign-off
--------

Inside the make::

   PASS  record       20 of 20 items passed      (release 1.3's figures)
   FAIL  rebuilt      0 of 5 items passed        (release 1.3's views)
   SIGNOFF FAIL ifs (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

With r18's views committed by ``make handoff`` (commit bb2bc5b), ``signoff
run --record`` and then ``signoff run --release`` ran on the same layout in
the clone brought forward to those commits (the commits after 01b2875
change documents, views and runs/signoff.csv only)::

   SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, levels, faults, record    (--record)
   SIGNOFF PASS ifs: 30 passed; not applicable: frozen, antenna, levels, faults            (--release)

``--record`` wrote the figures to runs/signoff.csv (commit 17a4908), and
``--release``, in the clone at that commit, compared them (``record``, 20 of
20). This layout is release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r17 (release 1.3)
     - r18
   * - setup, worst at SS
     - +34.9 ps
     - +41.5 ps (``job_valid`` to ``u_sequencer/queue_next[11]``)
   * - hold, worst at FF
     - +7.9 ps
     - +8.0 ps (``u_fill/ref_wr_data[105]`` to ``g_ref_sram[0]``'s
       ``wd_in[105]``)
   * - hold at the register files' pins, FF
     - +45.8 ps
     - +46.5 ps (kernel 0's ``waddr_in[0]``); from their read data
       +117.7 ps
   * - port skew at SS (limit 44.45 ps)
     - 34.6 ps
     - 38.4 ps (``g_pair[0].u_engine/res_row[20]``, a scheduled register)
   * - mean clock arrival of ``clk`` at SS
     - 357.9 ps
     - 353.1 ps
   * - clock slew (sign-off, TT)
     - 23.9 ps
     - 46.3 ps (``u_ring_node/gating_control[1]``)
   * - cells at synthesis, final
     - 85,861, 86,928
     - 85,861, 88,237
   * - wire length
     - 532,975 um
     - 535,980 um
   * - power at TT
     - 81.5 mW
     - 82.9 mW
   * - of it clock tree cells (buffers, gates)
     - 10.1 mW (1,020 cells)
     - 11.5 mW (1,373 cells)
   * - leakage at TT
     - 1.39 mW
     - 1.34 mW
   * - IR drop
     - 1.93% (VSS, kernel 1's register file); VDD 1.57%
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
buffers (the schedule's ``clksched_*`` leaves included), the gates and their
copies, as for r17.

Stage slack
-----------

At SS with the final parasitics (``make checks``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - stage
     - r17
     - r18 tree stage
     - r18 before the swaps
     - r18
   * - m+1 read address
     - +282.9
     - +273.8
     - +270.6
     - +229.3
   * - m+3 read data
     - +321.6
     - +308.6
     - +329.0
     - +316.1
   * - m+4 segment
     - +330.5
     - +315.3
     - +297.4
     - +282.9
   * - m+5 lane load
     - +380.4
     - +344.6
     - +338.9
     - +324.4
   * - m+6 lane tree
     - +245.0
     - +221.1
     - +209.1
     - +215.4
   * - m+7 lane write
     - +270.8
     - +305.6
     - +303.6
     - +249.3
   * - n+1 engine read
     - +241.0
     - +188.8
     - +174.4
     - +218.4
   * - n+2 engine accumulate
     - +245.0
     - +162.1
     - +150.9
     - +214.4
   * - n+10 engine residual
     - +191.1
     - +248.5
     - +240.4
     - +225.3
   * - spread
     - 189.3
     - 182.5
     - 188.0
     - 110.0

The spread closed: 110.0 ps, from the engine accumulate stage at the raise
floor (+214.4 ps) to the lane load stage (+324.4 ps), exactly the window
that the swap stage set. The plan's rules had predicted the top at m+3
(+318.6 ps, ended at +316.1 ps); the top is m+5 at +324.4 ps, 14.8 ps over
its predicted +309.6 ps, since the recovery took it down 20.2 ps from the
tree stage rather than 35 ps. n+10 ended 13.2 ps under its prediction
(+238.5 ps). Both stayed inside the window because the floor follows the
measured top. Against r17,
the residual stage gained 34.2 ps and the lane load stage lost 56.0 ps; the
engine read and accumulate stages ended 22.6 and 30.6 ps lower, at the new
floor, by design.

Own checks
----------

::

   PASS utilization: 55.51% at the floorplan (cells 11254, macros 9270 um2 in a core of 36970 um2), at least 53%
   PASS slvt share: 14253 of 83038 cells (17.2%), at most 35%
   PASS scan chains: 32 chains of 28 to 349 flops, ring_clk on [30, 31] only
   idle/load standard-cell power 11.6% (limit 15%)
   PASS clk SS func: worst 55.3 ps at g_kernel[2].g_strip[0].u_tb/memory/regfile/rclk, register clock pins at most 49.9 ps, limit 60 ps
   PASS clk TT func: worst 46.8 ps at g_kernel[2].g_strip[0].u_tb/memory/regfile/rclk, register clock pins at most 46.3 ps
   PASS clk FF func: worst 45.8 ps at u_ring_node/gating_control[1]$_SDFFE_PP0P_/CLK, register clock pins at most 45.8 ps
   PASS fanout: 10517 datapath registers of 10520, worst 30 loads, limit 32
   PASS spread SS func: 110.0 ps from n+2 engine accumulate (214.4) to m+5 lane load (324.4), limit 120 ps
   gate_enable: 34 gates (clk 34, ring_clk 0), 0 untimed, worst enable 77.5 ps at u_gate_fill/gate, minimum 5000 ps   (make test-gate-enable, expected to fail)

Every own check passed on the final layout with its self-test, the
four-state reset check, the internal rules, the scan shift through every
chain and the floorplan checks on the final DEF among them. The make ended
with failure on the sign-off run alone (``rebuilt``).

Left
----

* The earlier group came 46.6 ps ahead of the target against the planned
  70 ps, so m+5 stayed the top; the residual stage's later clock and the
  floor set from the measured top closed the window.
* Hold buffers at the tree stage 2,606 against r17's 1,354, and the clock
  tree's cells 11.5 against 10.1 mW at TT; register clock pins up to
  49.9 ps at SS (r17: 28.6 ps). Not analysed beyond this record.
* Port skew 38.4 ps against r17's 34.6 ps, at a scheduled ``res_row``
  register, which the sign-off counts as a port register.
* The layout is not repeatable: the same netlist at the same path placed
  differently in r18a and r18.
