r08: second full pass, make signoff from a clean checkout
=========================================================

``make signoff NUM_CORES=8`` in a fresh clone of the repository, with an empty
``build/``. Against r07 the run brings:

- the RTL change after the freeze: one shared ``ifs_lane_control`` in place of
  the six lanes' equal control registers (the reason is in the specification's
  RTL freeze section);
- the grid's M5-to-M8 via stacks limited to six rows;
- ICGx8DC for the gates that drive an SRAM clock pin;
- the ECO: repair_design, then repair_timing without rebuffering and buffer
  removal, then global and detailed routing of the whole block again.

The clone was at commit 8f2381d when the run began. While detailed routing
ran, it was brought forward to the next commit, which changes only
``flow/eco.tcl`` (a full global route in place of the incremental one, which
had stopped on congestion on the r07 database), so that the ECO stage ran
with it. No stage before the ECO reads that file, and each stage's stamp is a
hash of its inputs' content, so the result is the one that a clean checkout
of that commit gives.

.. image:: img/r08_final.png
   :width: 600

::

   cts:   6 SRAM gates resized to ICGx8DC; setup -5.1 ps and hold -73.8 ps
          before repair, +27.8 ps and +9.6 ps after, with 3,108 hold buffers
   grt:   0 overflow; 14 slew misses repaired with 21 buffers; setup
          +16.1 ps, hold +10.0 ps with 217 hold buffers (10 min 39 s)
   drt:   23,630 violations after the first iteration, 0 after the seventh
          (52 min 29 s on 8 threads, 32.2 GB)
   eco:   setup +21.5 ps and hold -2.8 ps with extracted parasitics;
          repair_design 4 buffers on 5 slew misses, repair_timing 186 hold
          buffers: +19.7 ps and +10.0 ps; global route again with 0 overflow,
          detailed route 23,761 violations after the first iteration and 0
          after the seventh, no antenna violation (about 61 min)
   final: 86,107 cells in the final DEF, 25.2% SLVT
   total: 2 h 55 min for make signoff, sign-off command and own checks
          included

The sign-off command in the run gave SIGNOFF FAIL with 23 checks passed: rtl,
drc and the reset-gated output no longer failed, so their pending rows had to
go, and new misses had come. With the pending list rewritten, ``signoff run
signoff/ifs.toml --record`` on the same layout (11 min 14 s) gave SIGNOFF OPEN
with 25 checks passed and wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -58.9 ps at SS, func, from the ``ref_fill_valid`` input to the
       fill clock gate's enable (20 endpoints, 360.6 ps in all): a 179 ps hold
       buffer sits on that input, and the gate is clocked 194 ps before the
       mean arrival that the port budget counts from. The ECO's session, with
       both corners loaded, read +19.7 ps worst setup; a session with SS
       alone on the final layout (``flow/trials/gate_enable_path.tcl``)
       reads -56.8 ps for this path, without the scan case analysis too. Hold -3.0 ps at FF on one ``job_data``
       input path in both modes. Every register-to-register path met.
   * - clocks
     - port skew 45.9 ps against 44.45 ps at SS on 8 of 644 port registers;
       38.7 ps at TT and 35.4 ps at FF pass
   * - electrical
     - 1 pin, 331.8 ps against 320 ps at SS: a BUFx16f drives one buffer over
       103 um
   * - rtl
     - pass: 77 of 77 outputs, 8,869 of 9,040 registers' next states and every
       clock, reset and macro input proved equal; the other 171 registers
       showed no difference in 64 random runs of 20,000 cycles (r07: 14
       differences in cycle 0)
   * - drc
     - pass: no rule beyond a stock block's (r07: 357 M6.W.2 and 68
       V7.M7.EN.1)
   * - ir
     - pass: 2.64% on VSS and 2.57% on VDD against 3% (r07: 1.52%, with 20
       rows of cuts in the via stacks)
   * - power
     - 78.2 mW at TT on the workload, 46.1 mW of it in the SRAM and
       register-file models (estimate: typical-only models)
   * - lvs, routing, crossings, equiv, gatesim, mutants, coverage
     - pass

The project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ECO status
     - pass: the ECO repaired
   * - floorplan and chains
     - pass: 54.4% at the floorplan, 1.6000, pins on their sides, 25.2% SLVT,
       32 chains of 28 to 294 flops; each fault of the self-test fails
   * - four-state reset check
     - pass, and the self-test's broken copy fails
   * - scan shift
     - pass on all 32 chains, and the self-test fails both bad copies
   * - idle power
     - did not run in make signoff: OpenSTA's read_vcd stopped (stoll) on a
       VCD code that begins with '#'. With cut_vcd.py renaming such codes,
       ``make idle-power test-idle-power`` on the same layout passed: 4.389 mW
       idle against 46.333 mW full load of standard cells at TT, 9.5%, and
       the self-test fails
   * - clock slew
     - 35 clk tree pins over 60 ps at SS (worst 94.6 ps at a leaf buffer's
       input; 0 macro pins, against 6 in r07), 13 at TT (worst 89.4 ps) and
       13 at FF; register clock pins at most 38.7 ps at SS and 32.8 ps at TT
   * - stage slack spread
     - 276.3 ps, from n+1 engine read (+25.8 ps) to m+5 lane load (+302.1 ps)
   * - fanout
     - 278 registers over 32 loads, worst ``u_reference_read/seg_valid`` with
       954
   * - views
     - written and checked (``make views`` on the same layout)

Trial: clock split after the tree
---------------------------------

The clock-slew misses are leaf buffer inputs that the tree builder feeds over
long unbuffered branches. ``flow/trials/clock_split.tcl`` splits the far loads
of each clock net whose estimated slew (at the 29 ohm/um that extraction gave
the routed clock nets of r07) is over 50 ps. On the tree-stage database of r08
(``flow/trials/clock_split_run.tcl``) it took those nets from 28 to 5 with 79
buffers, and setup before repair from +27.8 to +16.5 ps and hold from +9.6 to
-24.0 ps. Run as the tree stage's hook (``flow/trials/cts_post_split.tcl``)
from r08's placement through global routing, it gave +14.7 ps and +8.7 ps
after the tree's repair with 2,514 hold buffers (3,108 without), and +13.6 ps
and +10.0 ps at global routing with 0 overflow and 472 hold buffers. With
placement parasitics, the clock-slew check found 2 pins over at SS on that
global-route database, against 25 on r08's. The trial was not routed, and is
not in the flow.

From run r09 the split is in the flow: ``flow/clock_split.tcl`` is sourced
by ``flow/cts_post.tcl``, which took the place of the trial hook.
