Trials before run r18: the clock schedule across the filter stages' boundaries
===============================================================================

Release 1.3 (run r17) signed off with a stage spread of 189.3 ps, from the
residual stage (n+10, +191.1 ps, all SLVT) to the lane load stage (m+5,
+380.4 ps, all RVT after the recovery). The plan in the specification
(Stage budget, Clock schedule for release 1.4) moves the clocks of three
boundary register groups and sets the swap stage's floor from the top of the
stage table. These trials judged it at the tree stage on the placement that
the release commit builds (main with repeatable synthesis, eight threads to
detailed placement). Each trial ran the tree stage with
``flow/trials/cts_trial.sh`` at four threads on that detailed placement, and
was read at SS with placement parasitics (``flow/checks/stage_slack.tcl``,
``flow/trials/tree_table.tcl``, ``flow/trials/boundary_table.tcl``) and at
FF for hold (``flow/trials/boundary_table.tcl``,
``flow/trials/hold_table.tcl``). Logs are under build/trials, which is not
committed; the excerpts below are copied from them.

Baseline without a schedule (p0)
--------------------------------

p0 is the tree stage of main's own placement as the flow built it (eight
threads), without a schedule. Its placement is not r17's: the balance
target is 383.1 ps (r17: 402.2 ps) and the repair inserted 2,353 hold
buffers (r17: 1,354), 1,498 of them on the stream inputs. The stage table
and the boundary table are in the specification. Its predicted sign-off
spread is 213.7 ps (m+5 +408.6 ps less 35 against n+10 +169.9 ps less 10).

Runs of the step before the plan
--------------------------------

Two runs of ``flow/clock_schedule.tcl`` were started before the plan was
committed, to see the step work; neither was judged, and both were stopped
before the repair.

* s1 hung the earlier group's new leaf buffers two levels higher, on the
  front-end gate copies' outputs. The copies then drove their drivers and up
  to 40 new leaf inputs, the split put a buffer on each copy's output, and
  the balance target rose from 383.1 to 423.8 ps (``u_gate_front/gate_copy3``
  the latest). The earlier group came at 343.3 ps before the balance, no
  earlier than the others. That form was dropped for copies of the gate
  clocked higher up the trunk.
* s2 was the first build of the gate copies, stopped after a minute so that
  the plan could be committed first.

Trial p1: the plan as written
-----------------------------

``CLOCK_SCHEDULE = m+3:pair_offset:40 m+5:digits:-70 n+10:res_row:45``,
``CLOCK_SCHEDULE_HOIST = 2``, as committed with the plan. The step's own
report::

   clock_schedule: 278 registers of u_gate_front/gate on u_gate_front/gate_sched, clocked from clktree_trunk3_repeat_946_net, 4 tree buffers left without a load removed
   clock_schedule: 26 registers of u_gate_front/gate_copy3 on u_gate_front/gate_copy3_sched, clocked from clktree_trunk3_945_net, 0 tree buffers left without a load removed
   clock_schedule: 123 registers of u_gate_front/gate_copy1 on u_gate_front/gate_copy1_sched, clocked from clktree_trunk3_repeat_946_net, 0 tree buffers left without a load removed
   clock_schedule: 2 registers of u_gate_front/gate_copy2 on u_gate_front/gate_copy2_sched, clocked from clktree_trunk3_repeat_946_net, 0 tree buffers left without a load removed
   clock_schedule: 808 registers, 4 gate copies for the earlier groups 2 trunk levels up, 101 leaf buffers for the later groups
   clock_balance: target 390.9 ps, the mean of u_gate_front/gate
   clock_balance: schedule+45 from 385.2 to 437.0 ps against 435.9 ps, 172 buffers at 86 places
   clock_balance: schedule+40 from 385.8 to 437.6 ps against 430.9 ps, 30 buffers at 15 places
   clock_schedule: schedule-70 429 registers at 317.0 ps, -73.8 ps from the target 390.9 ps
   clock_schedule: schedule+45 324 registers at 437.0 ps, +46.2 ps from the target 390.9 ps
   clock_schedule: schedule+40 55 registers at 437.6 ps, +46.8 ps from the target 390.9 ps

The two trunk levels gave the earlier group 73.8 ps, so the balance added
nothing to it. The later groups took two BUFx4 at each of their leaves;
``pair_offset`` overshot by 6.8 ps, within the balance's 15 ps tolerance.

Stage table at the tree stage (SS, placement estimate):

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - stage
     - r17
     - p0
     - p1
     - worst path in p1
   * - m+1 read address
     - +351.9
     - +301.9
     - +287.4
     - ``ref_rd_tag`` to ``sram_rd_addr_odd``
   * - m+3 read data
     - +311.0
     - +271.2
     - +272.8
     - SRAM read data to ``pair_q``
   * - m+4 segment
     - +364.7
     - +361.1
     - +314.2
     - ``pair_offset`` to ``seg_pixels``
   * - m+5 lane load
     - +416.8
     - +408.6
     - +308.1
     - ``seg_pixels`` to ``digits``
   * - m+6 lane tree
     - +213.6
     - +210.1
     - +230.6
     - ``taps`` to ``level[5].operand``
   * - m+7 lane write
     - +308.6
     - +308.1
     - +305.8
     - ``level[5].operand`` to ``sample``
   * - n+1 engine read
     - +154.7
     - +120.9
     - +172.4
     - ``tap_index`` to ``booth_one``
   * - n+2 engine accumulate
     - +168.7
     - +161.3
     - +177.3
     - ``booth_two`` to ``accum_sum``
   * - n+10 engine residual
     - +200.9
     - +169.9
     - +238.8
     - ``accum_carry`` to ``res_row``
   * - spread
     - 262.1
     - 287.7
     - 141.8
     -

m+4, m+5 and n+10 moved by about their offsets. n+10 gained 68.9 ps for an
offset of 46.2 ps, and n+1 gained 51.5 ps with no offset of its own; both
stages' worst paths start at registers whose clock the balance now brings to
a later target (390.9 against 383.1 ps), while their sources kept theirs.

Prediction by the plan's rules: the top is m+3 at +282.8 ps (SRAM start,
+10), then m+4 at +279.2 ps (less 35); the floor is +172.8 ps; n+10 is
predicted at +228.8 ps; n+1 needs a raise of 0.4 ps and n+2 none. The
predicted spread is therefore the floor's 110.0 ps, within the 110 ps that
the plan asks before routing, so p1's flow was committed as the release
commit (6651709) and taken to the release run.

Payers:

* The SATD transform from ``res_row`` keeps +60.8 ps at the tree stage (p0:
  +114.3 ps). In r17 the same path read +110.5 ps at the tree stage and
  +119.6 ps at sign-off (``g_pair[6].u_satd/transform[10]``, RVT cells on it),
  so the swap stage's setup margin of 25 ps can still raise it.
* Clock-gate enables, at the end of the tree stage (``flow/gate_enable.tcl``):
  worst +102.6 ps at ``u_gate_front/gate_copy3_sched``, the register files'
  gates at least +187.7 ps, against the minimum of 50 ps.
* Tree (``tree_table.tcl``): mean insertion 384.5 ps (p0: 380.3 ps), levels
  7 to 15 (p0: 7 to 14; the later groups' two balance buffers), the earlier
  group 10 to 11 levels. Port registers 357.7 to 409.3 ps, 26.8 ps at most
  from the mean (p0: 24.0 ps). The split left no clock net over 50 ps in its
  estimate.
* Hold at FF: 3,048 hold buffers (p0: 2,353; r17: 1,354). By group::

     buffers  start                     end
        1761  stream input              functional D   (p0: 1,498)
         929  register, same branch     scan input     (p0: 425)
         134  register                  SRAM or register file pin (p0: 231)
          32  register, same branch     functional D   (p0: 12)

  Most of the rise is on scan hops inside a gate's branch, between the
  front-end gate's copies and its scheduled copies (364 buffers from front
  registers to front scan inputs, at a skew of 44.5 ps), and on the stream
  inputs of the fill stage, whose group moved 25 ps later with the target.
  The functional hold from ``digits`` into ``level[5].operand`` took 32
  buffers, on m+6 endpoints, which keep +230.6 ps.
* Hold after the repair at the moved boundaries (FF, ``boundary_table.tcl``):
  into ``res_row`` +9.8 ps (from ``source_local``), into ``pair_offset``
  +10.9 ps (from ``read_valid``), into ``level[5].operand`` +11.3 ps (from
  ``digits``), out of ``digits`` +10.1 ps. Every moved boundary keeps about
  the repair's 10 ps margin in the estimate.

The release clone's placement (r18a, q0)
----------------------------------------

The release run of commit 6651709 (r18a, in a clean clone at the release
path) stopped in its tree stage::

   clock_split: pass 2, 52.0 ps on clksplit_6_net7564, 1 loads, no step left
   clock_split: pass 2, 78.3 ps on clktree_trunk3_repeat_957_net, 3 loads, 1 repeaters below clktree_trunk3_repeat_957
   [ERROR FLW-0932] clock_split: clock nets over 50.0 ps: clksplit_6_net7564 52.0 ps

Its netlist was not main's: the two differ in 206 lines, all in the names
that the buffers on the lane adder's kept prefix wires drive, with the same
cell count, although synthesis now runs as a repeatable build. A second
synthesis in the release clone gave its first netlist byte for byte, so
the netlist follows the checkout's path and repeats at one path. The clone's
placement differs from p0's with it. There three of the four gate copies
hung on one trunk3 repeater's net, which read 78.3 ps, and the split's
repeater toward one copy left that copy's net at 52.0 ps.

The trials below ran on r18a's detailed placement. This record said here
that a clean clone at the same path builds that placement again; it does
not: run r18, a clean clone of the same commit at the same path with the
same netlist, placed differently from the initial solve's first iteration
on (runs/r18_final_vt4.rst). Release 1.5 found the cause in the tools'
environment and fixed it (specification, Flow stages, Repeatable build).

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 12 12

   * - stage (tree stage, SS)
     - q0
     - q1
     - q3
     - q4
   * - form
     - no schedule
     - copies one trunk level up
     - head two levels up
     - head three levels up
   * - m+1 read address
     - +290.5
     - +322.2
     - +289.4
     - stopped at the split (51.3 ps)
   * - m+3 read data
     - +303.8
     - +306.4
     - +306.7
     -
   * - m+4 segment
     - +358.3
     - +312.9
     - +332.4
     -
   * - m+5 lane load
     - +370.8
     - +354.2
     - +351.0
     -
   * - m+6 lane tree
     - +193.0
     - +229.8
     - +200.0
     -
   * - m+7 lane write
     - +279.9
     - +305.3
     - +279.6
     -
   * - n+1 engine read
     - +153.0
     - +152.3
     - +151.5
     -
   * - n+2 engine accumulate
     - +173.1
     - +173.1
     - +173.1
     -
   * - n+10 engine residual
     - +204.6
     - +249.8
     - +249.8
     -
   * - balance target
     - 430.7
     - 441.6
     - 430.7
     -
   * - earlier group from the target
     -
     - -36.8
     - -28.4
     -
   * - later groups (res_row, pair_offset)
     -
     - +42.5, +47.9
     - +54.2, +34.1
     -
   * - mean insertion
     - 433.0
     - 436.1
     - 434.4
     -
   * - levels from the port
     - 8 to 15
     - 8 to 17
     - 8 to 17
     -
   * - hold buffers
     - 1,974
     - 2,093
     - 2,390
     -
   * - worst gate enable
     - +105.5
     - +73.9
     - +97.9
     -

On this placement the tree is later everywhere (target 430.7 ps against p0's
383.1 ps) and the residual stage already starts at +204.6 ps. The copies
gain far less from the trunk than in p1: one level up gave the earlier
group 36.8 ps, and a head two levels up 28.4 ps. A copy stands at the
centre of its registers' drivers, so the wire from the higher trunk net to
it takes back much of the level, and the split adds repeaters on those
nets (15 to 17 split buffers in each trial). The head kept the target at
q0's but gave less, and the head three levels up stopped at the split
again. Why the wire costs so much more here than on p1's placement was not
analysed.

Predicted sign-off by the plan's rules:

* q0: top m+5 +335.8 ps, floor +225.8 ps, n+10 +194.6 ps, so 141.2 ps.
* q1: top m+5 +319.2 ps (m+3 +316.4 ps next), floor +209.2 ps, n+10
  +239.8 ps, raises of 56.9 ps (n+1) and 36.1 ps (n+2), m+6 above the floor:
  110.0 ps.
* q3: top m+3 +316.7 ps, floor +206.7 ps, n+10 +239.8 ps, raises of 55.2 ps
  (n+1) and 6.7 ps (m+6): 110.0 ps.

q1 and q3 both meet the prediction. q1 was taken, with fewer hold buffers
(2,093 against 2,390; q0 1,974) and m+6 and m+7 higher, at the price of a
balance target 10.9 ps later and two more series levels for the later
groups (their two BUFx4). Its mean insertion rose 3.1 ps over q0's, within
the 45 ps that the plan allows. The SATD transform from ``res_row`` keeps
+71.1 ps at the tree stage, hold after the repair at the moved boundaries
at FF is +10.3 ps into ``res_row``, +10.5 ps into ``pair_offset`` and
+29.6 ps into ``level[5].operand``, and the port registers lie 36.4 ps at
most from the mean (q0: 33.4 ps).

q1 became commit 01b2875 (CLOCK_SCHEDULE_HOIST 1, no head), and the release
run r18 started again from a clean clone of it at the same path.

The swap stage's floor on r17's database
----------------------------------------

The derived floor was run alone on run r17's routed database (its swap
stage's input and extraction, four threads)::

   swap: probe 1 top 380.4 ps, raise floor 270.4 ps, recovery threshold 280.4 ps
   swap: probe 2 top 380.4 ps, raise floor 270.4 ps, recovery threshold 280.4 ps
   swap: after stage spread 189.3 ps, from 191.1 to 380.4 ps

The second probe ran at the threshold that the first gave and read the same
top, so the loop stopped. The raise took m+6, n+1 and n+2 to +270.5 ps and
could not move the residual stage (+191.1 ps, all SLVT), so without a
schedule the rule leaves r17's spread as it was, for 0.11 mW more leakage
at SS than r17's own swap (2.706 against 2.595 mW). The stage took 50
minutes at four threads, against 21 minutes for r17's at eight.

Not judged here: routing of any trial, the swap stage's probe on a
scheduled layout, and the ECO's stage rule with a scheduled layout's hold
misses; the release run r18 measures them.
