Trials before run r19: a repeatable build, and the clock schedule's costs
=========================================================================

Release 1.4 (run r18) signed off with every target met, but a rebuild of
its commit gave another layout, and its clock schedule had raised the tree
stage's hold buffers from 1,354 to 2,606 and the clock tree's power. This
record holds the experiments that found why the build did not repeat, the
checks that it now does, and the tree-stage trials of the plan in the
specification (Stage budget, Clock plan for release 1.5). Folders named here
lie under /var/cache/prestwick-ifs on the build machine and are not
committed; the excerpts are copied from their logs.

Synthesis
---------

Main's checkout and r18's clone had given netlists that differ in 206 lines
(the buffers on the lane adders' kept prefix wires). Their canonical RTLIL
(``1_1_yosys_canonicalize.rtlil``) was equal byte for byte, so the
difference arose in ORFS's Yosys step. That step was run by hand from the
same RTLIL with the environment captured from one run, changing one thing at
a time (MD5 of the netlist):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - run of the Yosys step
     - netlist
   * - folder ``rep/pa``, environment as captured
     - ``20139d08``
   * - folder ``rep/pb`` (same length, other characters)
     - ``20139d08``
   * - folder ``rep/pa2`` (one character longer)
     - ``6d0f3682``
   * - folder ``rep/pa_much_longer_path/deeper``
     - ``aa08d079``
   * - ``rep/pd``: as pa, one long variable added
     - ``20139d08``
   * - ``rep/q1``, ``YOSYS_MAX_THREADS=1``
     - ``6d0f3682``
   * - ``rep/q3``: as q1, one variable added
     - ``20139d08``
   * - ``rep/q2_other_longer``, ``YOSYS_MAX_THREADS=1``
     - ``8a76ca98``

A clone's ``make netlist`` repeated at its own path (``4cc50529`` twice).
The netlist follows the lengths of the strings in the tool's arguments and
environment, with one thread as with several, which points to passes that
order objects by address. ``flow/synthesize.sh`` now runs ORFS's two steps
in ``/tmp/prestwick-ifs-synth`` under ``env -i`` and a lock, with only the
config sections that the netlist's stamp counts. Run from main's checkout and
from a clone at another path it gave the same netlist (``c141ba46``), and
the make's own runs in two clones at other paths gave ``20139d08`` each
(the config's trimmed sections give another environment than the hand-run
test, hence another netlist than ``c141ba46``; ``20139d08`` is also r18's).

Placement
---------

Two clones at other paths (``rep/x``, ``rep/yy``) with the same netlist ran
the pins and placement stages twice each at eight threads: every run
repeated its own first run exactly (ORFS's database checksums of the first
placement, the pin placement and global placement). Between the two clones
the pin placement's DEF was equal, global placement's was not: its initial
solve read a conjugate-gradient residual of 0.00067073 against 0.00073788
in its first iteration, at the same wire length (606,191,410), which is
what r18 and its first attempt r18a showed. With the tools' paths made one
length (``/var/tmp/prestwick-ifs-`` and 16 hexadecimal digits, clones
``rep/a`` and ``rep/bbbbbbbb``), the first two iterations agreed and the
third did not (0.00007337 against 0.00010932), and the same at one thread
as at eight in each of them (``make do-3_3_place_gp`` by hand in both
folders at one thread, and again at eight in one). Their databases' bytes
differed already after the netlist was read, in small runs of swapped
object numbers, with equal DEFs. So the characters of the paths count too.

``flow/orfs.sh`` now runs every layout stage in a private mount namespace
with the checkout's scratch folder mounted at ``/var/tmp/prestwick-ifs-flow``
and a fixed environment. A first version passed the checkout's own scratch
path to the tools in the SDC's source line and the hooks' paths; with that
corrected, the step that reads the netlist wrote the same database in two
scratch folders and again in one (``0d4feb13``).
