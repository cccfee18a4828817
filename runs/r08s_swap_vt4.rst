r08s: threshold swaps on the r08 layout
=======================================

The r08 sign-off failed on setup, hold, port skew and one slew pin, while
the ECO's own session had read +19.7 ps setup and +10.0 ps hold. The cause
of the setup miss was found in the ECO itself: the nets that its repair
creates have no parasitics in a session that reads a SPEF, so a hold buffer
is timed as if it drove no wire. The ECO had put an HB4xp67 on the
``ref_fill_valid`` input, 35 um from the next cell. Its session timed it at
108 ps, and the routed layout gave 179 ps:

::

   eco session (no wire on the new net)   hold11388/Y  0.5 fF  108.5 ps
   final layout, extracted                hold11388/Y  7.9 fF  179.2 ps
   u_gate_fill/gate/ENA setup at SS                            -57.9 ps

A session with both corners loaded and the final SPEF reads the same
-57.9 ps as sign-off, so the two-corner session was not the cause.

The swap stage (``flow/eco_extract.tcl`` and ``flow/eco_swap.tcl``) was
run on r08's ECO database, which stays as the ECO left it. The run used the
clean clone of r08 on a local branch, at main's 095468b with the swap stage
of be6399f and the pending rows that no longer failed removed, so that every
stage up to the ECO was unchanged and only swap, final, sign-off and the own
checks ran.

First attempt
-------------

The first swap stage extracted and wrote its database in one session. The
sign-off then failed drc and lvs on a layout whose routing had passed in r08:

::

   fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS
   fail rule/V1.M2.EN.2: 30225 of 'enclosure of V1 by M2 on one side : 5nm'
   fail rule/M3.S.6: 2186 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The DEF of that database showed why. Extraction reorders each net's wire,
and the reordered wires have lost the M2 patch rectangles of the router::

   before:  + ROUTED M2 ( 103545 119565 ) ( 104445 * )
            ...
            NEW M2 ( 103545 119655 ) RECT ( -23 -9 0 9 )  ;
   after:   + ROUTED M1 ( 104445 119565 ) VIA12 ( 103545 * ) VIA23 ( * 119655 ) VIA23 VIA12 ;

KLayout also joined ten M2 paths with short end segments, which are the nine
missing wires. The extraction now runs in a session of its own that writes
only the SPEF, and the ECO copies the routed database instead of writing it
when it has nothing to repair.

Result
------

::

   swap: before setup slow -57.9 ps, hold fast -2.3 ps, hold slow 4.3 ps
   swap: port registers 625, worst 45.9 ps from the mean 366.6 ps
   swap: slew 331.8 ps at wire7996/A
   swap: setup round 2, 1 cells faster setup slow 5.4 ps, hold fast -2.3 ps
   swap: hold round 0, 5 cells slower setup slow 5.4 ps, hold fast 3.6 ps
   swap: port registers 625, worst 37.6 ps from the mean 366.5 ps
   swap: 1 pins over their slew limit
   swap: 15 threshold swaps

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r08s
   * - setup at SS
     - -58.9 ps
     - +3.8 ps
   * - hold at FF
     - -3.0 ps
     - +3.2 ps
   * - port skew at SS
     - 45.9 ps (limit 44.45)
     - 37.6 ps
   * - slew over the Liberty limit
     - 1 pin, 331.8 ps
     - 1 pin, 324.9 ps
   * - drc, lvs
     - pass
     - pass (second attempt)
   * - sign-off checks passed
     - 25
     - 27

Swapping the driver, a BUFx16f, to SLVT brought the slew at ``wire7996/A``
from 331.8 to 324.9 ps, which is still over 320 ps. Only a buffer on that
103 um net and a new route can mend it, which is the wire stage
(``flow/eco_wire.tcl``). Its trial on this layout placed the buffer and
started the incremental detailed route, which was stopped by the kernel for
memory at 12 GB beside the detailed route of run r09, so it has not yet
been seen to finish.

The sign-off in the run said SIGNOFF FAIL with 27 checks passed: electrical
open on that pin, and record failed because runs/signoff.csv still held
r08's setup figure. runs/signoff.csv was not recorded from this run. The own
checks gave the same misses as r08 (clock-tree slew 35 pins at SS, worst
95.1 ps; stage slack spread 276.3 ps; 278 registers over 32 loads).
