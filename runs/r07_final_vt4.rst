r07: first full pass to GDS and sign-off
========================================

The RTL with the fill stage gate, synthesized afresh and taken through every
stage to GDS: the SRAM gates moved beside their pins before the tree,
a setup margin of 10 ps, a hold margin of 10 ps and a slew margin of 15%.
A first attempt with a 20 ps hold margin took 7,947 hold buffers at the tree
stage against 3,124 at 10 ps, and was stopped.

.. image:: img/r07_final.png
   :width: 600

::

   cts:   setup +9.4 ps and hold -63.3 ps before repair; +18.7 ps and +9.9 ps
          after, with 3,124 hold buffers (2 min 35 s)
   grt:   0 overflow, 25 slew misses and 519 hold buffers repaired,
          setup +10.0 ps, hold +10.0 ps (13 min 50 s)
   drt:   26,173 violations after the first iteration, 0 after the seventh
          (56 min 37 s on 8 threads, 33.3 GB)
   eco:   setup -34.5 ps, hold -6.0 ps before repair; repair_timing stopped
          on signal 11 in rebuffering, and again with buffering off
   final: 86,642 cells, 20.5% SLVT, 11,710 um2 of cells

``signoff run signoff/ifs.toml --record`` (13 min 29 s) gave SIGNOFF FAIL
with 24 checks passed and wrote ``runs/signoff.csv``. With the failing items
listed in ``signoff/pending``, a second run (12 min 40 s) gave SIGNOFF OPEN
with 25 checks passed, the record among them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - output setup -34.6 ps at SS (reset synchronizer to ``res_valid``), hold
       -6.0 ps at FF on two scan inputs, every register-to-register path met
   * - electrical
     - 9 pins up to 375 ps against 320 ps, on the reset net
   * - rtl
     - 14 differences in cycle 0 on lane 2's register-file write address
   * - drc
     - 357 M6.W.2 and 68 V7.M7.EN.1 in the power grid's via stacks
   * - lvs, routing, power, ir, clocks, crossings, equiv, gatesim
     - pass; power 78.0 mW at TT (estimate, typical-only SRAM models)

The project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and chains
     - pass: 54.3%, 1.6000, pins on their sides, 20.5% SLVT, 32 chains of 28
       to 296 flops
   * - scan shift
     - pass on all 32 chains, and the self-test fails both bad copies
   * - idle power
     - pass: 4.22 mW idle against 46.20 mW full load of standard cells at
       TT, 9.1% (17.0% on the clock-tree database of r05, before the fill
       gate)
   * - clock slew
     - 68 pins over 60 ps at SS (worst 161.5 ps at a source SRAM gate's
       output, down from 247.8 ps in r05), register clock pins at most
       48.5 ps at SS and 41.5 ps at TT
   * - stage slack spread
     - 264.9 ps, from m+3 (+6.1 ps) to m+1 (+271.0 ps)
   * - fanout
     - 272 registers over 32 loads, worst 988
   * - views
     - written and checked; the FF model's clock-to-output is 0.50 to 0.66 of
       the SS model's

Clock arrivals at SS with the final SPEF (rising edge, midway between early
and late) put the SRAM clock pins at 376.5 to 395.5 ps and the register files
at 372.0 to 389.2 ps. The registers they talk to lie at 352.0 to 396.8 ps
(fill, mean 373.6 ps), 362.1 to 412.9 ps (reference read, mean 395.3 ps) and
359.9 to 411.7 ps (horizontal lanes), so each macro is clocked within the
spread of its partners.

The slow path and the slew misses come from the reset net. ``rst`` gates
``res_valid``, and its INVx13 driver spreads 64 fF over the die, so the wire
to one buffer alone takes 184 ps. A copy of the reset register beside the
result queue would remove it. The hold misses are short scan links that the
routed parasitics made faster than the estimates. Both need the ECO, which
stops inside OpenROAD on this database.
