r10: fixed outline, duplicated registers, balanced clock gates
==============================================================

``make signoff`` from a clean clone of main at 8ca1755, with the duplicated
registers of the fanout change, the fixed outline of 248.832 x 155.52 um, the
``clk`` pin above its sinks with a root buffer beside it, chains by clock
gate, the clock balance, 20 ps of input hold margin before routing, the swap
stage on the routed database and the incremental ECO. The make was started
three times in its clone. The first pass ran every stage and the sign-off
command, which failed on port skew alone (below). Two changes to the swap
stage were then pulled in, and each restart redid only the swap stage and
what follows it.

Stages
------

::

   pins: clk at x 159.180 um over 10103 sinks
   scan_stitch: 10094 clk flops on 30 chains, 57 ring_clk flops on 2
   clock_split: 26 nets over 50.0 ps before, 73 buffers, 4 nets over after
   clock_balance: u_gate_front/gate from 408.3 to 462.2 ps against 466.3 ps, 2 buffers
   clock_balance: u_gate_fill/gate from 405.4 to 459.6 ps against 466.3 ps, 2 buffers
   worst slack max 23.92                    (tree built, before repair)
   worst slack min -117.43
   [INFO RSZ-0046] Found 1212 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1529 hold buffers.
   Total          4811355       1054447           21.92%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 51 hold buffers.      (global routing)
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 56:00.99[h:]min:sec. ... Peak memory: 31080088KB.
   swap: before setup slow 12.3 ps, hold fast 1.3 ps, hold slow 5.7 ps
   swap: after setup slow 12.4 ps, hold fast 3.3 ps, hold slow 16.2 ps
   swap: port registers 633, worst 32.4 ps from the mean 411.5 ps
   eco: 0 pins over 304.0 ps, 0 hold endpoints under 0 ps

The tree and global-route repairs took 1,580 hold buffers, against 2,986 in
r09. Setup came out of detailed routing at +12.3 ps and hold at +1.3 ps, so
the ECO had nothing left to do.

Port skew
---------

In the first pass the swap stage stopped after three passes at 40.1 ps from
the mean, against its target of 40 ps, and the sign-off command read more::

   fail port_skew/func/SS/clk: 0.046103 ns (at most 0.04445), u_fill/ref_wr_data[17]$_DFF_P_/CLK at 0.4579, mean 0.4118; 1 of 647 port registers over

The target was set to 34 ps for the 6 ps between the two readings, and the
second pass again stopped at 40.1 ps after three passes, each about 5 ps
better than the last. With up to eight passes and twelve cells of climb up
the clock path, the third pass reached 32.4 ps, and the sign-off command
passed clocks.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed, 206 s
   PASS  clocks       16 of 16 items passed, 690 s
   PASS  ir           2 of 2 items passed, 626 s
   PASS  drc          3 of 3 items passed, 696 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=38698 core_area_um2=36970 cell_area_um2=12125 ... power_mw=80.886 ... setup_slack_ns=0.012221 hold_slack_ns=0.003333 ...
   SIGNOFF FAIL ifs (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Inside the make the only failure was the record, since ``runs/signoff.csv``
still held r09's figures. ``signoff run --record`` on the same layout then
gave the verdict below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r09
     - r10
   * - die area
     - 44,403.6 um2
     - 38,698.4 um2
   * - setup, worst at SS
     - +7.2 ps
     - +12.2 ps
   * - hold, worst at FF
     - -3.7 ps
     - +3.3 ps
   * - port skew at SS
     - 38.0 ps
     - under 44.45 ps (32.4 ps in the swap session)
   * - hold buffers before routing
     - 2,986
     - 1,580
   * - cells (final, without taps, fillers and decaps)
     - 85,983
     - 87,949
   * - power at TT
     - 78.5 mW
     - 80.9 mW

The sign-off command's own figures on the same layout: port skew 41.1 ps
against 44.45 ps, IR drop 1.63% (11.4 mV on VSS at window 1's register
file), power 80.9 mW at TT (45.9 mW of it in the macro models, an estimate),
clock slew at the sign-off corner 33.4 ps.

Worst paths
-----------

From ``make paths`` on the final layout (its own session, functional mode)::

   SS setup  u_ring_node/cfg_addr[18]  ->  u_ring_node/rate_value[3]       +24.6 ps
   FF hold   u_fill/ref_wr_data[42]    ->  g_ref_sram[3].u_sram/ram          +3.3 ps

The sign-off command read +12.2 ps of setup and +3.3 ps of hold.

Own checks
----------

::

   PASS utilization: 55.15% at the floorplan (cells 11120, macros 9270 um2 in a core of 36970 um2), at least 53%
   PASS slvt share: 17484 of 87949 cells (19.9%), at most 35%
   PASS scan chains: 32 chains of 28 to 337 flops, ring_clk on [30, 31] only
   main compare: 32 of 32 chains pass
   idle/load standard-cell power 11.5% (limit 15%)
   FAIL clk SS func: 2 pins over the limit (0 port, 2 buffer, 0 gate, 0 macro, 0 register), worst 60.3 ps at clkbuf_leaf_0_clk_fill/A
   PASS clk TT func: worst 53.7 ps at clkbuf_leaf_0_clk_fill/A, register clock pins at most 33.4 ps
   FAIL spread SS func: 339.0 ps from n+2 engine accumulate (54.0) to m+4 segment (393.1), limit 120 ps
   FAIL u_sequencer/back_coef[52]$_SDFFCE_PP1P_: 44 loads
   FAIL fanout: 1 over the limit; 10148 datapath registers of 10151, worst 44 loads, limit 32

The four-state reset check, the internal checks and every self-test passed.
In the first pass the internal checks failed, because the clone predated the
checker's fix for the widened ``ref_rd_valid``; the third pass ran the fixed
checker.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - own check
     - r09
     - r10
   * - clock slew at SS
     - 3 root pins, worst 67.8 ps
     - 2 leaf-buffer pins, worst 60.3 ps
   * - stage slack spread
     - 281.7 ps
     - 339.0 ps
   * - least stage slack
     - +14.6 ps (n+10 engine residual)
     - +54.0 ps (n+2 engine accumulate)
   * - registers over 32 loads
     - 278, worst 954
     - 1, worst 44
   * - idle against full-load power
     - 9.6%
     - 11.5%

The spread grew although the tightest stage gained 39 ps, because the
segment stage gained more. The picture of the final layout is
``runs/img/r10_final.png``.

Not checked
-----------

``make views`` ran on this layout after the sign-off (``check_views: 0
failed``, both integration SDCs passed with 439 inputs and 109 outputs), and
its figures are in the integration notes. The views were not copied into
``views/``, and the release check (``signoff run --release``) was not run.
