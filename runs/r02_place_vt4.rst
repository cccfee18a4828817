r02: first placement at VERT_TAPS 4
===================================

The first full-size run through global placement on the designed floorplan
(die 266.5 um x 166.6 um, aspect 1.600, 54.4% utilization at the floorplan
with the SRAM channels counted). Timing is the slow corner in func mode with
placement parasitics and ideal clocks.

::

   report: slow setup WNS -32.1 ps, TNS -123.0 ps
   report: fast hold WNS -11.0 ps, TNS -369.4 ps
   res_ready (input)   u_sequencer/result_count[15]$_SDFF_PP0_/D   -32.07
   res_ready (input)   u_sequencer/result_count[14]$_SDFF_PP0_/D   -21.14
   res_ready (input)   u_sequencer/slots_used[1]$_SDFF_PP0_/D        7.69

Every failing endpoint started at ``res_ready``. The port has a 445 ps input
budget, and the pop went through the result queue into the 16-bit result
counter's carry chain and the slot counter in the same cycle. The sequencer now
registers the pop first (``res_pop_q``), so the count and the freed slot follow
one cycle later, which no interface rule forbids. Hold at the fast corner is
before the clock tree and hold repair, so it decides nothing yet.

The layout picture of this run was not kept.
