r04: placement with the registered SRAM groups
==============================================

Same floorplan and settings as r03, with ``pair_q`` added in
``ifs_reference_read``. This is the placed design of the trial netlist.

.. image:: img/r04_place_vt4.png
   :width: 480

::

   cells: 81227 total, 77863 logic (no buffers or ties), 3164 buffers, 200 ties,
          8930 flops, 15 clock gates, 9 macros, 5893 physical
   cells: 11302.5 um2 of standard cells, SLVT 21.3%
   report: slow setup WNS -4.5 ps, TNS -9.7 ps
   report: fast hold WNS -13.0 ps, TNS -454.6 ps

   u_reference_read/read_window QN              58.5
   place6850 (BUFx3), _3031_ (INVx8, fanout 24) 319.6
   place6255 (BUFx6f, fanout 45)                390.4
   _3493_ (AOI21x1)                             719.5
   u_reference_read/pair_q[147] D               832.9 arrival, 828.4 required

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - limiting path
   * - r03
     - -99.2
     - -1,545
     - SRAM rd_out to seg_pixels
   * - r04
     - -4.5
     - -9.7
     - read_window to pair_q

Placed WNS is within the 45 ps (5% of the period) allowed at this stage, and
three endpoints fail. The limiting path is now the window select register,
which drives 256 multiplexers across the SRAM row's mouth and is buffered by
placement into a tree with a 329 ps last stage. A copy of the select per
window pair, or a select taken one cycle earlier from the request stage, is the
fix if the clock tree and routing leave it short. Hold at the fast corner is
before the clock tree and hold repair.

Not run: clock tree, global or detailed routing, extraction.
