r06: constraints fixed for the ring chains
==========================================

The r05 flow from synthesis with the ring scan ports timed on ``ring_clk``
in every mode and the flow-only false path from ``scan_en`` into the
``ring_clk`` registers.

::

   cts: setup WNS +27.7 ps before repair, hold -75.6 ps repaired with 3,017
        buffers to +9.9 ps
   grt: 0 overflow, setup WNS +0.7 ps, hold +10.0 ps after repair (80 buffers)

The scan path that limited r05 at the tree stage (-111.8 ps into
``u_ring_node/hold_data[10]``) is gone. Detailed routing was killed by the
kernel's out-of-memory handler at 30.2 GB while r05's ECO routed beside it. The
run was not repeated, because r07 changed the RTL.
