r05: first clock tree and routing
=================================

The placed design of r04 went through the new stages: detailed placement, the
clock tree with timing repair against the built tree, global routing with
repair, and detailed routing on 8 threads. The ECO stage then crashed and was
stopped, so this run has no GDS.

::

   cts: 1,064 clock nets, BUFx12 tree, 3,344 hold buffers at a 10 ps margin
   cts: register clock arrivals 388 to 456 ps at SS (placement parasitics),
        SRAM clock pins 433 to 458 ps
   grt: 0 overflow after 30 extra iterations, M2 at 37.5% of its capacity
   drt: 26,248 violations after the first iteration, 0 after the seventh,
        59 minutes on 8 threads with pin access, 32.9 GB at its peak

Sign-off on the routed database (``--only``, no fill, 8 min 42 s) gave
setup -1.0 ps (SRAM ``rd_out`` to ``pair_q``), hold -3.9 ps at TT
(``scan_in[31]`` to a ring register), 23 pins up to 344 ps against Liberty's
320 ps, 62 unread reserved inputs, and supply pins of repair buffers on no net
(the final stage joins them). Crossings, equivalence, gate-level simulation
of all ten runs, clocks, port skew, corners, constraints and exceptions
passed. Power at TT was 79.7 mW.

The project's own checks found:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - clock slew, 60 ps
     - 248 ps at SS on the SRAM gates' outputs, 73 ps on some leaf buffers
     - each SRAM gate sat beside its enable logic, far from the SRAM
   * - idle power, 15%
     - 17.0% (clock-tree database)
     - the free clock tree and 512 fill stage registers
   * - stage slack spread, 120 ps
     - 282.8 ps (m+3 at -1.0 ps, m+1 at 281.8 ps)
     - the pipeline's stages are unequal
   * - datapath fanout, 32
     - 272 registers over, the worst 988
     - valid and select registers fan out to whole lanes

The ECO crashed (signal 11) in OpenSTA when the SPEF was read for each corner
after the SDC's port delays with a reference pin. With the SPEF read first and
the SDC after it, the same session timed cleanly. The second ECO attempt used
37 GB in its incremental detailed routing, which pushed r06's detailed routing
out of memory, and was stopped.

Decided: the fill stage gate and the SRAM gates placed beside their pins
(r07), a slew margin of 15% at global routing, a setup margin of 10 ps,
detailed routing one run at a time.
