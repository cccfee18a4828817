r12: macros' read clocks earlier, clock split re-estimated, 8 ps hold margin
=============================================================================

``make signoff NUM_CORES=8`` in a clean clone of the ``r12`` branch, in one
pass from synthesis to the own checks (1 h 53 min to GDS, 2 h 35 min in all).
Three changes against r11:

- the clock split estimates every clock net again after each stronger or
  copied driver, for up to four passes, and a gate still over the limit
  becomes an ICGx8DC (third attempt at the clock-slew target);
- the register files' gates stand beside their macros as ICGx8DC cells, and
  each macro whose read paths keep under 250 ps in the estimate gets its
  read clock earlier (``flow/clock_macros.tcl``: read clock pin straight on
  the gate, the gate's clock input up past the tree builder's delay
  buffers, write and enable paths kept at 100 ps), useful skew at the start
  of the engine accumulate stage (third attempt at the stage-spread target);
- the swap and ECO stages leave 8 ps of hold at every endpoint instead of
  3 ps, since the sign-off command's guide to closing found hold inside a
  block 4 to 6 ps worse in flat timing at the top, and r11 signed off with
  +0.05 ps.

The hold margin was committed while the clone's detailed route ran, before
the swap stage started; the route stage's inputs do not include it, so the
make picked it up at the swap stage, as a clean checkout of the final commit
does.

Tree stage
----------

::

   cts_pre: 9 macro clock gates moved beside their pins, 9 of them resized to ICGx8DC
   clock_macros: g_kernel\[0\].g_strip\[0\].u_tb/memory/regfile from 395.4 to 267.1 ps (wanted 149.9 earlier; read 100.1 to 228.3, write 413.5 to 365.9, enable 320.4 to 249.8 ps), 1 buffers removed, gate on clknet_leaf_0_clk
   clock_macros: g_kernel\[1\].g_strip\[0\].u_tb/memory/regfile from 399.4 to 280.2 ps (wanted 190.8 earlier; read 59.2 to 178.3, write 410.8 to 304.2, enable 378.7 to 302.5 ps), 1 buffers removed, gate on clknet_leaf_0_clk
   clock_macros: g_kernel\[2\].g_strip\[0\].u_tb/memory/regfile from 412.5 to 369.1 ps (wanted 175.6 earlier; read 74.4 to 117.9, write 397.5 to 358.9, enable 129.4 to 129.4 ps), 1 buffers removed, gate on g_gate_tb\[2\].u_gate/delaynet_10_clk
   clock_macros: g_ref_sram\[1\].u_sram/ram from 392.3 to 392.3 ps (wanted 46.8 earlier; ...), 0 buffers removed, gate on clknet_leaf_3_clk
   clock_macros: 4 macros clocked earlier                (five SRAMs kept 252 to 293 ps and were left)
   clock_split: clkbuf_0_clk_fill copied, 64.9 to 29.1 ps on clknet_0_clk_fill
   clock_split: u_gate_fill/gate to ICGx8DC_ASAP7_75t_L, 112.8 to 52.8 ps on clk_fill
   clock_split: 20 nets over 50.0 ps before, 39 buffers, 6 stronger drivers, 1 nets over after
   worst slack max -57.72                   (tree built, before repair)
   worst slack min -112.70
   [INFO RSZ-0046] Found 1270 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2921 hold buffers.
   [INFO RSZ-0032] Inserted 86 hold buffers.     (global routing)
   Total          4811016       1052332           21.87%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   5_2_route                       2839          30561      (47 min, 30.6 GB)

The third register file's gate could move only 43 ps, all of it from the
buffer below the gate: its enable path kept 129.4 ps in the estimate, under
the 100 ps reserve plus the gain, once the gate stood beside the macro. The
one SRAM under the target (window 1, m+3) had no delay buffer above its gate,
so it did not move. The net still over 50 ps after the split is the fill
gate's output (52.8 ps in the estimate); on the routed layout that pin is
under 60 ps at every corner. The same tree stage had been run as a trial on
r11's placement before the run (same figures); a first form of the step, which
hung both clock pins of a register file on its gate and moved the gate up to
the clock trunk, loaded the trunk (187 ps on one of its nets in the estimate)
and moved every register later, and was not used.

Swap stage
----------

::

   swap: before setup slow 22.7 ps, hold fast -3.6 ps, hold slow 12.7 ps
   swap: before stage spread 301.0 ps, from 117.5 to 418.5 ps
   swap: port registers 659, worst 62.9 ps from the mean 391.8 ps
   swap: port registers 659, worst 33.8 ps from the mean 390.8 ps   (after seven clock-cell swaps)
   swap: after raise stage spread 262.9 ps, from 155.6 to 418.5 ps
   swap: after stage spread 210.2 ps, from 155.6 to 365.8 ps      (after two recovery rounds)
   swap: after setup slow 21.7 ps, hold fast 2.1 ps, hold slow 12.7 ps
   swap: 50106 threshold swaps

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage (SS, sign-off parasitics)
     - r11
     - r12
     - change
   * - m+1 read address
     - +360.1
     - +364.7
     - +4.6
   * - m+3 read data
     - +196.6
     - +200.8
     - +4.2
   * - m+4 segment
     - +283.9
     - +285.6
     - +1.7
   * - m+5 lane load
     - +322.2
     - +306.8
     - -15.4
   * - m+6 lane tree
     - +199.4
     - +200.2
     - +0.8
   * - m+7 lane write
     - +147.4
     - +155.5
     - +8.1
   * - n+1 engine read
     - +199.3
     - +198.7
     - -0.6
   * - n+2 engine accumulate
     - +141.3
     - +199.8
     - +58.5
   * - n+10 engine residual
     - +182.5
     - +178.5
     - -4.0

The engine accumulate stage rose by 58.5 ps to the swap stage's floor of
200 ps, and its worst path now starts at the third register file, the one
whose gate could not move. The spread is now set by the lane write stage
(m+7, ``level[5].operand`` to ``sample``: last adder levels and the rounding
shift, every cell SLVT) against the read address stage (m+1, six RVT gates).
Useful skew cannot lift m+7: its start registers end m+6 at +200.2 ps, and
its end registers, the lanes' ``sample``, include a chain's last register,
which drives ``scan_out[23]`` and is held to the port-skew limit.

ECO
---

::

   eco: 0 pins over 304.0 ps, 1 nets of several loads over it, 44 hold endpoints under 8.0 ps
   eco: 44 delay cells, 0 hold endpoints left
   eco: net u_decision/net5354 split, 77 of 154 loads on splitfix_45
   eco: 45 new cells, 100 cells beside them
   eco: 141 nets to route again
   [INFO DRT-0199]   Number of violations = 793.   ...   = 0.

Of the 44 endpoints, 36 are SRAM write-data pins, which need about 50 ps of
hold at every corner; the rest are six scan inputs, a register file's write
address and one data pin. The delay cells left each at 9.0 ps or more in the
ECO session. The stage took 29 minutes, most of it the incremental detailed
route.

Sign-off
--------

Inside the make the sign-off command passed every check but ``rebuilt``,
since the committed views were r11's::

   fail views/ifs_ss.lib: 1698 entries differ from build/views/ifs_ss.lib: ifs/clk/timing/cell_rise/values (328.21103 against 262.19681), ...
   SIGNOFF FAIL ifs (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The clock's insertion into the Liberty model fell from 328 to 262 ps at SS.
With r12's views committed by ``make handoff``, ``signoff run --record`` and
then ``signoff run --release`` on the same layout::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 172 s
   PASS  slack        36 of 36 items passed, 174 s
   PASS  clocks       16 of 16 items passed, 557 s
   PASS  drc          3 of 3 items passed, 828 s
   SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, levels, faults, record    (--record)
   SIGNOFF PASS ifs: 30 passed; not applicable: frozen, antenna, levels, faults            (--release)

The lock check passed in both, and
``--record`` wrote the figures to runs/signoff.csv. This layout is release
1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r11
     - r12
   * - setup, worst at SS
     - +20.8 ps
     - +21.2 ps (``u_ring_node/cfg_addr[18]`` to ``rate_value[5]``)
   * - hold, worst at FF
     - +0.05 ps
     - +4.6 ps (``u_fill/ref_wr_data[113]`` into ``g_ref_sram[3]``, window 1's SRAM)
   * - port skew at SS
     - 36.4 ps
     - 35.4 ps
   * - mean clock arrival at SS
     - 390.0 ps
     - 391.3 ps
   * - hold buffers before routing
     - 2,828
     - 3,007
   * - cells (final, without taps, fillers and decaps)
     - 87,551
     - 87,742
   * - cells at synthesis
     - 84,836
     - 84,836
   * - utilization at the end
     - 58.21% (12,094 um2 of cells)
     - 58.25% (12,106 um2 of cells)
   * - power at TT
     - 80.8 mW (leakage 1.41 mW)
     - 80.7 mW (leakage 1.38 mW, macros 45.9 mW, estimate)
   * - IR drop
     - 1.63%
     - 1.63% (11.4 mV)

Mutants 28 of 30 and 15 of 20 in control, coverage 99.8% of lines and 99.2%
of branches; the survivors are listed in doc/verification.rst.

Own checks
----------

::

   PASS utilization: 55.09% at the floorplan (cells 11097, macros 9270 um2 in a core of 36970 um2), at least 53%
   PASS slvt share: 15277 of 87742 cells (17.4%), at most 35%
   PASS scan chains: 32 chains of 28 to 337 flops, ring_clk on [30, 31] only
   main compare: 32 of 32 chains pass
   idle/load standard-cell power 11.3% (limit 15%)
   PASS clk SS func: worst 56.9 ps at clkbuf_4_3_0_clk_front/A, register clock pins at most 44.0 ps, limit 60 ps
   PASS clk TT func: worst 53.2 ps at clkbuf_4_3_0_clk_front/A, register clock pins at most 33.7 ps, limit 60 ps
   PASS clk FF func: worst 52.7 ps at clkbuf_4_3_0_clk_front/A, register clock pins at most 29.3 ps, limit 60 ps
   PASS ring_clk SS func: worst 21.2 ps at clkbuf_3_2__f_ring_clk/A, register clock pins at most 15.5 ps, limit 60 ps
   FAIL spread SS func: 209.2 ps from m+7 lane write (155.5) to m+1 read address (364.7), limit 120 ps
   PASS fanout: 10157 datapath registers of 10160, worst 31 loads, limit 32

Shift mode gives the same clock figures. The four-state reset check, the
internal checks and every self-test passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - own check
     - r11
     - r12
   * - clock slew
     - 3 pins at SS (93.1 ps) and 1 at TT (68.8 ps) on the fill gate's output; FF passes
     - passes at every corner and mode, worst 56.9 ps at SS
   * - stage slack spread
     - 218.8 ps
     - 209.2 ps
   * - least stage slack
     - +141.3 ps (n+2)
     - +155.5 ps (m+7)
   * - registers over 32 loads
     - none, worst 31
     - none, worst 31
   * - idle against full-load power
     - 11.1%
     - 11.3%

Not checked
-----------

``make paths`` was not run on this layout; the worst paths above are the
sign-off command's. The hold that the block keeps at the top was not timed
flat in a chip; the 8 ps margin is set from the guide's figure, and the
sign-off read 4.6 ps at FF on an SRAM write-data pin that the ECO session
had at 8 ps or more (it left no endpoint under 8 ps), so the sessions differ
by about 3.5 ps at the SRAM pins.
