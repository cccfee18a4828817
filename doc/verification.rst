Verification
============

The testbench ``tb/ifs_tb.sv`` was written from the specification and the
interface manual. It replays scripts that ``tests/gen_cases.py`` writes into
``tests/cases/`` from the reference model ``model/ifs_model.py``, drives every
stream with random gaps, and compares every result word bit-exactly and in
order with the model's.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - contents
   * - ``test=workload``
     - back-to-back 16x16 jobs on alternate windows with fills in the
       background, ``FIGURE block16_cycles``, then idle and full-load windows
   * - ``test=random +seed=1``, ``+seed=2``
     - random sizes, vectors and phases, vectors at the window's edges, error
       jobs of each code
   * - ``test=reuse``
     - same-window and same-buffer reuse after a last-use job, mixed sizes with
       cycles per block checked against the schedule
   * - ``test=backpressure``
     - result back-pressure held long
   * - ``test=ring``
     - rate tables loaded right after reset with gating on, read back in full,
       rate writes while jobs run and racing the selection cycle, busy and
       back-to-back frames, frames for other nodes, gating control written in
       mid-job, registers after both resets
   * - ``test=fills``
     - fills overlapping reads of the other buffer, malformed fills, the stale
       rest of a fill after ``rst_n`` alone
   * - ``test=resets +seed=1``, ``+seed=2``
     - each reset alone in mid-traffic with valid held on every stream, an
       access in the first cycle after each reset, both resets at their minimum
       lengths from random states
   * - ``test=resets_ring``
     - ring resets in each cycle of a ring transfer

The RTL carries assertions for the nine-cycle vertical latency, for reads of
incomplete transpose-buffer rows, for one access a cycle on each single-port
SRAM and for the decision unit's job order.

``tests/reset_xcheck/run.sh`` is a four-state Icarus run of the RTL from X, with
the enable registers beside the clock gates started at 0, that fails if a
control output or a collected register is unknown after the resets. Its
``--self-test`` shows it failing on a copy whose gates stay closed in reset.

Mutants
-------

In the run of ``make signoff-bench`` on the landed RTL the bench caught 28 of
the 30 drawn mutants and 16 of the 20 in control logic, with 99.9% of lines and
99.2% of branches covered. On the RTL with the duplicated registers it catches
28 of 30 and 15 of 20, with 99.9% of lines and 99.3% of branches. The draw
follows the text of each expression, so the new code draws two mutants that
the table marks as such, and the front-end hold count is no longer drawn. The
survivors and why no test at the ports sees them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - reading
   * - decision gate's test enable inverted
     - the decision clock runs all the time in functional mode; power changes,
       no output does
   * - bit 15 of a horizontal sample stuck at 0
     - intermediate samples are at most 7,913, so bits 13 to 15 are always 0
   * - bit 4 of the back-end hold counter stuck at 1
     - the back-end gates stay open longer; power only
   * - decision ``busy`` held at 0
     - it only matters if totals arrive while a job is being costed, which the
       schedule never allows
   * - window 1 SRAM gate enable inverted against its hold counter
     - the hold counter keeps the gate open while the window is read; power
       only
   * - front-end hold count test stuck at 0
     - the front-end clock stays on; power only
   * - bit 3 of tap 7 of the smooth vertical kernel inverted (duplicated
       registers)
     - the tap becomes 8 instead of 0 for the three pairs with the smooth
       vertical kernel, but the result word carries only the winner's
       figures, and in no bench job does the change reach them; a test in
       which such a pair wins is still missing
   * - the ring node's address load condition inverted (duplicated registers)
     - ``cfg_addr`` then loads ``hold_addr`` in every cycle but the capture, and
       ``hold_addr`` does not change while a transfer is open, so the address
       is the same whenever a write or read uses it

The four power-only survivors can show only in power. The idle-power check on
the final netlist measures the gates as a whole, not each mutant.

Sizes not under the testbench
-----------------------------

The testbench runs the design at ``VERT_TAPS`` 4 only, because it may not
override parameters. ``VERT_TAPS`` 2 and 8 were simulated only in the RTL's
unit and smoke benches during design, which are not kept in the repository, so
their results are not covered here.

Gate level and layout
---------------------

The sign-off command runs the testbench on the synthesized and the final
netlist. The project adds the checks below, which ``make signoff`` runs on the
final layout, each with a self-test on a broken input.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - check
     - what it does
     - self-test
   * - ``make scan-shift``
     - traces every chain in the netlist from ``scan_in`` to ``scan_out``,
       checks the chain rules, and shifts a random pattern through all 32
       chains in Icarus at 5 ns on cell models generated from Liberty
     - two scan inputs of one chain swapped, and one clock gate's test enable
       tied low
   * - ``make idle-power``
     - runs the workload on the netlist in Verilator, cuts the dump into the
       full-load and idle windows that the testbench prints, and compares
       their standard-cell power at TT with the SPEF in OpenSTA
     - the full-load window given as the idle one
   * - ``make check-clock-slew``
     - slew at every pin of the clock network, found from the timing graph,
       against the SDC's clock-path limit at SS, TT and FF in both modes
     - every clock buffer swapped for the weakest buffer
   * - ``make check-stage-slack``
     - worst setup slack at SS of each register stage of the filter paths
       (see the specification's stage table), and their spread
     - a tight bound on one stage, and one stage's registers renamed
   * - ``make check-fanout``
     - loads of every register, counted through buffers and inverters
     - 40 extra loads on one register
   * - ``make check-final-floorplan``
     - utilization and outline at the floorplan, pin sides, SLVT share and
       scan chains on the final DEF
     - a taller core, a wider die, a pin on the wrong edge, every cell SLVT,
       an SRAM turned by 90 degrees

The scan shift is simulated without delays, so hold on the scan links rests on
static timing in shift mode. The fanout check counts every register, control
registers such as valids and selects included, and the scan input of the next
flip-flop in the chain.
