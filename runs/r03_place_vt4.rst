r03: placement after the datapath and port fixes
================================================

Same floorplan and settings as r02, on the RTL with the registered result pop
and the final datapath units.

.. image:: img/r03_place_vt4.png
   :width: 480

::

   cells: 80599 total, 77094 logic (no buffers or ties), 3305 buffers, 200 ties,
          8709 flops, 15 clock gates, 9 macros, 5820 physical
   report: slow setup WNS -99.2 ps, TNS -1545.0 ps
   report: fast hold WNS -10.9 ps, TNS -135.9 ps

   g_ref_sram[0].u_sram/ram/rd_out[127]    239.8
   u_reference_read/_4230_/Y (AND2x2)      233.0   (wire from the SRAM row)
   ... four levels of the segment aligner
   u_reference_read/seg_pixels[31] D       921.2 arrival, 822.0 required, -99.2

The res_ready paths of r02 now pass. All 20 worst paths end on the segment
register of ``ifs_reference_read``, from the reference SRAMs' read data or from
the aligner's select registers (``read_window``, ``read_offset``). The SRAM row
lies along the south edge and the front end sits above it, so the read data
spends 233 ps on the wire before it meets two multiplexer levels (window and
group order) and the 16-way byte aligner. The fix registers the ordered groups
(``pair_q``) right after the first two levels and aligns them in the next cycle.
The segment arrives one cycle later, which the sequencer's count of completed
rows absorbs, so the schedule and the bench results are unchanged.
