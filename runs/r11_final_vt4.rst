r11: one-hot kernel select, clock-net copies, stage floor and recovery
=====================================================================

``make signoff`` in a clean clone of the ``r11`` branch, with the sequencer
selecting its vertical kernels as one-hot terms (fanout of ``back_coef``),
a stronger driver and then a copy of the driver for clock nets still over
50 ps after the split, and in the swap stage a floor of 200 ps on the filter
stages with a leakage recovery above 250 ps. The make was started three times
in its clone: the first tree was rebuilt once with the driver copy, and the
routed layout was finished three times, each pass after a fix to the swap or
ECO stage that the previous pass's sign-off called for.

Stages
------

::

   scan_stitch: 10103 clk flops on 30 chains, 57 ring_clk flops on 2
   pins: clk at x 159.201 um over 10112 sinks
   clock_split: clkbuf_2_0__f_clk_fill to BUFx16f_ASAP7_75t_L, 76.1 to 71.2 ps on clknet_2_0__leaf_clk_fill
   clock_split: clkbuf_2_0__f_clk_fill copied, 71.2 to 21.5 ps on clknet_2_0__leaf_clk_fill
   clock_split: clkbuf_0_clk_fill copied, 64.9 to 29.1 ps on clknet_0_clk_fill
   clock_split: 20 nets over 50.0 ps before, 37 buffers, 6 stronger drivers, 0 nets over after
   worst slack max -57.72                   (tree built, before repair)
   worst slack min -109.86
   [INFO RSZ-0046] Found 1325 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2728 hold buffers.
   [INFO RSZ-0032] Inserted 100 hold buffers.     (global routing)
   Total          4811054       1059448           22.02%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 46:25.29[h:]min:sec. ... Peak memory: 30662860KB.

The first tree left 16 leaf buffers of the fill gate at 71.2 ps (estimate)
under a BUFx16f, so the tree was rebuilt with the driver copy before routing
went on. The tree then needed 2,728 hold buffers against 1,529 in r10, and
setup before the repair was -57.7 ps against +23.9 ps.

Swap stage
----------

Setup and hold swaps as before, then the stage floor and two rounds of
recovery (second and third pass; the first pass had the same figures but for
port skew)::

   swap: before stage spread 362.5 ps, from 54.2 to 416.7 ps
   swap: port registers 659, worst 32.7 ps from the mean 389.5 ps
   swap: stage round 0, 2313 cells faster ...  (six rounds, 4,878 swaps)
   swap: after raise stage spread 276.3 ps, from 140.4 to 416.7 ps
   swap: recovery 15899 cells one flavour slower
   swap: recovery kept 10416 cells slower
   swap: recovery kept 6969 cells slower     (second round)
   swap: after stage spread 220.7 ps, from 140.4 to 361.1 ps
   swap: after setup slow 20.8 ps, hold fast -4.2 ps, hold slow 18.0 ps

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage (swap session, SS)
     - routed
     - after the floor
     - after recovery
   * - m+1 read address
     - +393.1
     - +388.4
     - +361.1
   * - m+3 read data
     - +132.7
     - +197.0
     - +196.7
   * - m+4 segment
     - +416.7
     - +416.7
     - +283.9
   * - m+5 lane load
     - +375.5
     - +364.1
     - +322.0
   * - m+6 lane tree
     - +143.6
     - +200.0
     - +199.3
   * - m+7 lane write
     - +134.3
     - +147.4
     - +147.4
   * - n+1 engine read
     - +110.6
     - +200.6
     - +200.2
   * - n+2 engine accumulate
     - +54.2
     - +140.4
     - +140.4
   * - n+10 engine residual
     - +132.9
     - +182.5
     - +182.5

The floor stops where the cells of a path are all SLVT already (n+2, m+7),
and the recovery stops where they are all RVT (m+1, whose path from
``u_sequencer/ref_rd_col`` to ``sram_rd_addr_even`` has six gates). The
leakage that the recovery saved went to the SLVT cells of the floor: the
sign-off read 1.41 mW of leakage at TT against 1.40 mW in r10.

ECO and the three passes
------------------------

First pass. The ECO put a buffer halfway along the net of each of 38 pins
at 304 to 311 ps, all loads of one 154-load buffer net in the decision unit,
and a delay cell at seven SRAM write-data pins that missed hold by up to
4.2 ps at FF. Its incremental route went from 451 violations to 0 in 22
minutes. The sign-off command then failed::

   fail slew/func/SS: 115 pins over; worst u_decision/wirefix_2410809/A 0.5052 ns (at most 0.32)
   fail setup/func/SS: -0.01052 ns (at least 0), u_sync_rst/q$_DFF_P_/QN to u_decision/g_rate[62].g_entry.value[0]$_DFFE_PP_/D; 20 of 21581 endpoints miss
   fail port_skew/func/SS/clk: 0.062793 ns (at most 0.04445), u_lane_control/write_field[11]$_DFF_P_/CLK at 0.4537, mean 0.3909

A buffer for each load of a crowded net leaves the net as loaded as before
and longer, so the ECO now buffers single-load nets only. The port-skew miss
was a chain's last register, which drives ``scan_out`` and which the swap
stage did not count as a port register. insert_buffer names a new cell inside
its load's module, so the ECO's padding and neighbour reroutes had never
found its cells (``eco: 0 new cells``); the new cells are now kept as made.

Second pass, from the swap stage. The swap stage reached 32.7 ps of port
skew over 659 registers, and the ECO added the seven delay cells (7 new
cells, 15 beside them, 16 nets). The sign-off command passed everything but::

   fail slew/func/FF: 12 pins over; worst u_decision/_15842_/C 0.3212 ns (at most 0.32)

The BUFx10 (SLVT) that drives those 154 loads over 16 by 18 um gave
313.3 ps with a BUFx16f and 310.4 ps with a BUFx24 in a session on the
sign-off's FF parasitics, so the ECO now splits such a net between the
buffer and a copy of it.

Third pass, from the ECO stage::

   eco: net u_decision/net5354 split, 77 of 154 loads on splitfix_8
   eco: 8 new cells, 19 cells beside them
   eco: 29 nets to route again

The incremental route went from 478 violations to 0. The third pass's
sign-off inside the make passed every check, with the views compared against
none yet (``rebuilt`` not applicable). With the views committed from this
layout by ``make handoff``, ``signoff run --record`` and then ``signoff run
--release`` on the same layout both passed::

   PASS  electrical   13 of 13 items passed, 145 s
   PASS  slack        36 of 36 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 522 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   SIGNOFF PASS ifs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record    (inside make signoff)
   SIGNOFF PASS ifs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record            (--record)
   SIGNOFF PASS ifs: 29 passed; not applicable: lock, frozen, antenna, levels, faults                    (--release)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r10
     - r11
   * - setup, worst at SS
     - +12.2 ps
     - +20.8 ps (``u_ring_node/cfg_addr[11]`` to ``rate_value[9]``)
   * - hold, worst at FF
     - +3.3 ps
     - +0.05 ps (``u_fill/ref_wr_data[30]`` into window 1's SRAM)
   * - port skew at SS
     - 41.1 ps
     - 36.4 ps
   * - hold buffers before routing
     - 1,580
     - 2,828
   * - cells (final, without taps, fillers and decaps)
     - 87,949
     - 87,551
   * - cells at synthesis
     - 85,020
     - 84,836
   * - power at TT
     - 80.9 mW (leakage 1.40 mW)
     - 80.8 mW (leakage 1.41 mW)
   * - IR drop
     - 1.63%
     - 1.63% (VSS 11.4 mV, VDD 1.54%)

Mutants 28 of 30 and 15 of 20 in control, coverage 99.8% of lines and 99.2%
of branches; the survivors are listed in doc/verification.rst.

Own checks
----------

::

   PASS utilization: 55.09% at the floorplan (cells 11097, macros 9270 um2 in a core of 36970 um2), at least 53%
   PASS slvt share: 17324 of 87551 cells (19.8%), at most 35%
   PASS scan chains: 32 chains of 28 to 337 flops, ring_clk on [30, 31] only
   main compare: 32 of 32 chains pass
   idle/load standard-cell power 11.1% (limit 15%)
   FAIL clk SS func: 3 pins over the limit (0 port, 2 buffer, 1 gate, 0 macro, 0 register), worst 93.1 ps at clkbuf_0_clk_fill/A
     over 86.7 ps clkcopy_39/A (buffer)
     over 86.1 ps u_gate_fill/gate/GCLK (gate)
   FAIL clk TT func: 1 pins over the limit (0 port, 1 buffer, 0 gate, 0 macro, 0 register), worst 68.8 ps at clkbuf_0_clk_fill/A
   PASS clk FF func: worst 57.6 ps at clkbuf_0_clk_fill/A, register clock pins at most 29.0 ps
   FAIL spread SS func: 218.8 ps from n+2 engine accumulate (141.3) to m+1 read address (360.1), limit 120 ps
   PASS fanout: 10157 datapath registers of 10160, worst 31 loads, limit 32

The four-state reset check, the internal checks and every self-test passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - own check
     - r10
     - r11
   * - clock slew
     - 2 leaf-buffer pins at SS, 60.3 ps; TT and FF pass
     - 3 pins at SS (93.1 ps) and 1 at TT (68.8 ps) on the fill gate's output; FF passes
   * - stage slack spread
     - 339.0 ps
     - 218.8 ps
   * - least stage slack
     - +54.0 ps (n+2)
     - +141.3 ps (n+2)
   * - registers over 32 loads
     - 1, worst 44
     - none, worst 31
   * - idle against full-load power
     - 11.5%
     - 11.1%

The clock-slew miss moved up the fill tree. The split made the tree's root
buffer a BUFx16f and then copied it, which fixed the leaves (21.5 and 29.1 ps
in the estimate), but the fill gate, an ICGx2, then drove two BUFx16f inputs,
and the split never estimated the gate's net again. That is a regression at
TT, which r10 met. The fanout check passes with the one-hot kernel select.

Trials
------

Before the run, the stage floor and recovery were tried on r10's routed
database in the swap stage's own session. With a floor of 150 ps and a
recovery floor of 200 ps the spread came to 165.6 ps; with 200 and 250 ps it
came to 149.9 ps (n+10 +168.6 to m+1 +318.4 ps). The first trials moved the
port registers' mean clock arrival by up to 11.7 ps, because a path's pins
start at the clock port and the swaps stepped clock buffers; the clock tree
is now found from the clock ports and kept out.

During the run, useful skew between the stages was tried at the tree stage on
r11's placement: the read clocks of the register files straight from their
gates (413.7 to 370.5 ps at one of them), the registers ending m+1 and m+5 on
a new buffer tapped higher up their clock path, and those ending m+7 behind a
BUFx4. One buffer for all the registers of a leaf net made them later, not
earlier (m+1 mean arrival 478.2 to 495.9 ps, m+5 452.1 to 501.3 ps, m+7 462.5
to 616.4 ps), so the trial was stopped at the tree stage and is not in the
flow.

Not checked
-----------

``make paths`` was not run on this layout; the worst paths above are the
sign-off command's. The ECO's split of a crowded net and its padding of new
cells ran once, in the third pass, and its DRT-1231 retry was not needed. The
release was not made: the clock-slew regression at TT is open.
