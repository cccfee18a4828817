r01: first synthesis at each VERT_TAPS
======================================

The full RTL was synthesized for VERT_TAPS 2, 4 and 8 with ``make synth
VERT_TAPS=N`` (ORFS Yosys, hierarchical, empty adder map, LVT first with RVT and
SLVT allowed, DFFHQx4 barred). Counts are from ``flow/report_cells.tcl`` on the
synthesized database.

.. list-table::
   :header-rows: 1

   * - VERT_TAPS
     - cells
     - logic cells (no buffers or ties)
     - flip-flops
     - macros
     - cell area (um2)
     - 16x16 cycles
   * - 2
     - 72,240
     - 65,843
     - 8,098
     - 9
     - 9,132
     - 1,024 (misses 600)
   * - 4
     - 84,666
     - 77,695
     - 8,728
     - 9
     - 10,703
     - 512
   * - 8
     - 135,833
     - 125,897
     - 12,737
     - 12
     - 17,212
     - 256

VERT_TAPS 2 misses the throughput target of 600 cycles for a 16x16 block, and
VERT_TAPS 8 is over the 100,000-cell ceiling with twelve macros, so VERT_TAPS 4
is chosen. It is the only value that meets every target, although it lands well
above the planned 50,000 cells. The excess is spread over the datapath: the
nine engines come to about 33,000 cells, the nine SATD units 15,000, the three
horizontal lanes 14,000 and the decision unit 12,000. ASAP7 has no enable
flip-flop, so every held register (the 1,152 rate table bits, the SATD stores,
the coefficient registers) costs a multiplexer beside its flip-flop.

Not run: placement at VERT_TAPS 2 and 8.
