Trials before run r17: the engine accumulate stage and the register-file straps
==============================================================================

Release 1.2 (run r16) left the engine accumulate stage (n+2) at +190.5 ps at
SS, the low end of a 170.9 ps stage spread, and the supply drop's worst point
on the kernel 0 register file, which had one pair of M5 straps over its M4
supply pins. These trials judged the three changes planned in the
specification (Stage budget, Engine accumulate stage after release 1.2) at the
tree stage, before run r17. Unless a line says otherwise, each ran the tree
stage (ORFS 4_1_cts with the project's hooks) on run r16's detailed placement
with ``flow/trials/cts_trial.sh`` at four threads, and was read at SS with
placement parasitics before the swap stage (``flow/checks/stage_slack.tcl``,
``flow/trials/tree_table.tcl``) and at FF for the hold buffers
(``flow/trials/hold_table.tcl``). Logs are under build/trials, which is not
committed; the excerpts below are copied from them.

The worst path of r16's stage
-----------------------------

At sign-off (final layout, sign-off parasitics, SS), the register file's
read-data pin drives 33 pins in three engines on one net, and the wire to the
farthest engine's first gate takes 110.0 ps::

   Fanout    Cap   Slew  Delay   Time   Description
                 53.9    0.0  346.6 ^ g_kernel[2].g_strip[0].u_tb/memory/regfile/rclk
       33   39.7   24.3  239.8  586.4 v .../regfile/rdata_out[16]
                 32.4  110.0  696.3 v g_pair[8].u_engine/_6850_/B1 (AO22x1_ASAP7_75t_SL)
        1    1.0   19.6   31.8  728.1 v g_pair[8].u_engine/_6850_/Y
                              1011.3   data arrival time (ten SLVT gates)
                                190.5   slack (MET)

The net (``tb_rdata[144]``) is routed over 123.4 um: 35.1 um on M2, 61.9 on
M3, 26.1 on M4 and 0.3 on M5. The register file's output delay is a constant
218 ps in its view (239.8 ps with the macros' derate), so the pin's load moves
only the wire's share. At the routed stage before the swaps (the swap stage's
own extraction) the stage read +97.6 ps.

Read data per engine (t26a)
---------------------------

``flow/rdata_buffer.tcl`` in the tree stage put 459 BUFx4f cells on the 156
register-file read-data nets that load more than one engine; 19 loads, each a
lone buffer that placement's repair had left, stayed on the register files'
pins. The tree stage otherwise reproduced r16's: balance target 412.1 ps,
1,507 hold buffers, setup +21.6 ps after repair. Stage n+2 read::

   estimate                      r16      t26a
   tree stage (placement)        +136.5   +137.5
   global route (probe)          +110.1   +134.6
   n+1 at global route           +89.3    +85.1

The global-route figures come from a probe that routed each tree-stage
database globally (M2 to M7, adjustment 0.25) and timed it with
``estimate_parasitics -global_routing``; it is not part of the flow. The
placement estimate takes one average layer over a Steiner tree and sees little
of the pins' load at the far end; global routing sees 24.5 ps. A detailed
route of t26a was stopped in its first optimization pass, so that it would not
run beside the release run's detailed route (each takes about 30 GB).

Register files on the strap pitch by floorplan (t26b)
-----------------------------------------------------

The first form of the strap change moved each register file, in
``flow/floorplan.tcl``, to the nearest site where two M5 pairs lie over its
pins: the kernel 0 file moved 1.458 um east, the others stayed. Run from the
floorplan in the project's build with the read-data buffers and the flow's
tree, the new placement gave a much later tree::

   tree stage                    r16       t26b
   balance target, ps            412.1     481.4 (g_gate_back[1] copy 2, 854 registers)
   mean insertion, ps            411.8     471.8
   worst port register from mean 40.0      51.1
   levels from the port          13-15     15-17
   hold buffers                  1,507     1,858
   n+2 engine accumulate         +136.5    +128.8

The trunk's path to that group ran root, two split buffers, the top trunk
buffer 125 um south-west of the root, and four repeaters and three trunk
levels back north-east: nine repeaters in the tree against r16's five.

That placement was not the floorplan's doing alone. Two findings:

- Synthesis depends on the checkout's path. A worktree of the same commit at
  another path synthesized a netlist that differs beyond its ``src``
  attributes (other net numbering in the lanes' prefix adders), and placed
  it elsewhere. A clone at r16's path reproduced r16's netlist byte for byte.
- At r16's path, with r16's netlist, global placement still differed from
  r16's from the first iteration of the initial placement (conjugate-gradient
  residuals 0.00065889 against 0.00063159), and 81,804 of 88,453 cells stood
  elsewhere. Two placements in a row in this session, one with the grid
  change below and one without, were identical cell for cell.

So the placement, and with it the tree, is a draw that the flow does not pin;
the tree stage of each run is judged on its own. The platform's synthesis has
a switch that drops the source attributes before the netlist is hashed and
built (``SYNTH_REPEATABLE_BUILD``); with it, two checkouts of one commit at
different paths synthesized the same netlist byte for byte. The flow sets it
after run r17, whose netlist was built without it. The straps therefore moved
into the grid (``flow/pdn.tcl``): each register file is a macro grid of its
own with two M5 pairs 1.2 and 6.6 um from its edge, joined to its M4 pins
(88 cuts a supply) and to the M8 straps (six and eight stacks), while the core
grid's straps stop at its halo. The placement with that grid was identical to
the one without it. ``flow/macro_straps.tcl`` counts the pairs after the
grid is built; it failed r16's grid (kernel 0: one VDD and one VSS strap) and
passes the new one (two and two at each register file, three or four at each
SRAM).

Register-file clock branch
--------------------------

``CLOCK_TB_BRANCH`` (``flow/clock_tree.tcl``) takes the register-file gates
off the first trunk level and hangs them on a branch whose head's input is the
one new pin on the input net of a named trunk level (4, the top, takes the net
below the root's repeater). Seven forms were tried; the figures are the
register files' read clocks from ``clock_macros`` with the tree built, then
the balance target, the hold buffers and the stage table after repair:

.. list-table::
   :header-rows: 1
   :widths: 10 34 16 10 10 10 10

   * - trial
     - form
     - read clocks, ps
     - target
     - hold buffers
     - n+1
     - n+2
   * - r16
     - gates on the first trunk level
     - 278.3 304.7 303.5
     - 412.1
     - 1,507
     - +119.8
     - +136.5
   * - t26c
     - level 4; trunk grouped from the other heads alone; head at the gates'
       centre
     - 187.5 152.5 186.3
     - 421.8
     - stopped
     -
     -
   * - t26d
     - as t26c, level 3
     - 260.0 225.1 258.8
     - 424.1
     - stopped
     -
     -
   * - t26e3
     - level 3; trunk grouped with the gates as in the flow; head at the
       gates' centre, 57.2 um from the trunk net
     - 249.9 214.8 248.7
     - 456.2
     - stopped
     -
     -
   * - t26e4
     - as t26e3, level 4, head 90.5 um away
     - 197.5 162.6 196.3
     - 421.4
     - stopped
     -
     -
   * - t26f3
     - level 3; head (BUFx24) beside the trunk buffer on its input net
     - 254.6 242.0 250.0
     - 451.9
     - 1,842
     - +81.7
     - +168.4
   * - t26f4
     - as t26f3, level 4
     - 208.5 213.0 226.1
     - 420.6
     - 1,520
     - +120.0
     - +181.0
   * - t26g4
     - as t26f4 with a BUFx12 head (the flow)
     - 210.2 214.7 227.9
     - 420.6
     - 1,520
     - +120.0
     - +181.0

All but r16 include the read-data buffers. Trials stopped before their repair
had shown the cause: grouped from the heads alone the trunk took other groups
(14 / 6 / 2 / 1 buffers by level against 11 / 5 / 2 / 1) and ten repeaters,
and a head at the gates' centre loaded the trunk net with 57 to 91 um of
wire. With the head beside the trunk buffer, the level-3 tap (t26f3) still
loaded the top trunk net over the split limit (74.9 ps on 4 loads in the
split's second pass), whose two repeaters delayed every register. At level 4
the root's own net is untouched.

In t26f4 and t26g4 the balance target rose by 8.5 ps for another reason: the
kernel 2 gate left ``clktree_trunk1_943_net``, and with three loads the split
gave that net a repeater to the configuration gate (58.5 ps on 3 loads, where
r16's four loads read 64.3 ps and took none), which made the configuration
group the latest, at 420.6 ps. The head's size made no difference to the
target or to the stage table. The margins that the plan keeps, with the tree
built in t26g4: into the read address and enable +111.3, +186.4, +203.7 ps
(at least 100), into the write pins +404.6, +336.7, +264.2 ps (at least 200).

Stage table (SS, placement parasitics, after the tree stage's repair):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - stage
     - r16
     - t26a
     - t26f3
     - t26g4
     - t26b
   * - m+1 read address
     - +356.7
     - +356.7
     - +349.5
     - +375.6
     - +400.4
   * - m+3 read data
     - +342.8
     - +342.8
     - +342.8
     - +342.8
     - +317.0
   * - m+4 segment
     - +332.2
     - +332.2
     - +355.4
     - +355.4
     - +354.9
   * - m+5 lane load
     - +403.6
     - +403.6
     - +414.4
     - +414.3
     - +406.4
   * - m+6 lane tree
     - +213.8
     - +213.8
     - +213.6
     - +213.6
     - +220.9
   * - m+7 lane write
     - +299.8
     - +299.8
     - +318.2
     - +318.3
     - +316.4
   * - n+1 engine read
     - +119.8
     - +119.8
     - +81.7
     - +120.0
     - +150.2
   * - n+2 engine accumulate
     - +136.5
     - +137.5
     - +168.4
     - +181.0
     - +128.8
   * - n+10 engine residual
     - +206.8
     - +206.8
     - +209.6
     - +210.8
     - +175.3

t26g4 meets the plan's tests at the tree stage: n+2 gains 44.5 ps over r16,
n+1 does not fall, and no stage falls further below the swap stage's floor
(m+6 stays at +213.6 ps, as in r16). Its tree (``tree_table.tcl``): mean
insertion 416.4 ps against 411.8, worst port register 43.3 ps from the mean
against 40.0, levels 13 to 15 as in r16; the register files' gates at 273.6
to 285.4 ps against 329.4 to 355.5. The mean insertion rose by 4.6 ps, which
the plan did not allow; its cause is the configuration group's split
repeater above. Hold buffers by group at FF (``hold_table.tcl``)::

   start                      end                         t26a   t26g4
   stream input               functional D                888    875
   register, same branch      scan input                  388    405
   scan_in port               scan input                  128    131
   register, other branch     functional D                 57     58
   register, other branch     scan input                   30     33
   register, same branch      functional D                  8     14
   result input               functional D                  4      3
   register                   SRAM or register-file pin     4      1
   total                                                1,507  1,520

The flow takes t26g4's form (``flow/config.mk``), the read-data buffers and
the register files' own straps. Run r17 is the release run of that flow; its
own tree stage is judged in its run record.
