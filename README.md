# Prestwick-IFS

Prestwick-IFS is the AV1 switchable interpolation filter search unit of a video
transcoding accelerator, hardened as one flat ASAP7 macro, `ifs`, at 1.125 GHz.
For each luma block (8x8 to 32x32) it forms all nine kernel-pair predictions
bit-exactly as the AV1 8-bit single-reference convolution does, measures each
against the source by SATD, adds the rate cost and returns the cheapest pair.
It holds two reference windows and two source superblocks in six 256x128 SRAMs
and its intermediate rows in three 128x64 register files.

<img src="runs/img/r17_final.png" width="800" alt="final layout of run r17, cells coloured by unit">

Release 1.3 is run r17: `make signoff` built it in one uninterrupted pass
in a clean clone of commit 5685b5c at the default eight threads, and on its
final layout, with its views committed, `signoff run signoff/ifs.toml
--record` and then `signoff run --release` both give **SIGNOFF PASS** at
level ifs (29 and 30 checks), with the die-area goal met (38,698 um2 against
38,800). The slack spread of the filter stages is 189.3 ps against 120 ps, so the design
is **not signed off** against the specification's stage-spread target;
every other target is met. Setup (+34.9 ps) and hold (+7.9 ps) are above
release 1.0's margins. Releases 1.2 (run r16), 1.1 (run r14) and 1.0 (run
r12) stay listed.

## Targets and results

Every figure comes from run r17, built from commit 5685b5c, unless the row
names another.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 889 ps, every mode and corner | met at every corner and mode, +34.9 ps worst (`res_ready` to `u_result_queue/res_data[39]`) | r17 sign-off |
| hold, every corner | 0 ps | met at every corner and mode, +7.9 ps worst (FF, `job_data[7]` to `u_sequencer/queue_head[7]`; +45.8 ps at the register files' pins) | r17 sign-off |
| 16x16 block, sustained | at most 600 cycles | 512 | bench `test=workload` |
| bit-exact with the AV1 convolution | every result | all bench runs pass on RTL, synthesized and final netlists, the window-edge jobs of `test=edges` included | r17 sign-off |
| netlist equal to the RTL | | passes | r17 sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 (survivors in doc/verification.rst) | r17 sign-off |
| coverage, lines and branches | 90% | 99.8% and 99.2% | r17 sign-off |
| vertical latency | at most 9 cycles | 9 (RTL assertion) | bench |
| outline | 1.6:1, 54% at floorplan, die at most 38,800 um2 | 248.832 x 155.52 um (38,698 um2), 55.51% at the floorplan | r17 |
| cells | about 86,000 placed (corrected plan), ceiling 100,000 | 86,928 in the final layout without taps, fillers and decaps, 85,861 at synthesis | r17 |
| SLVT share | at most 35% of cells | 14.4% (15.5% in release 1.2, 11.2% in release 1.1) | r17, `make check-final-floorplan` |
| 32 scan chains of at most 500 | | 28 to 349 flops, every chain shifts a pattern | r17, `make scan-shift` |
| clock-pin slew | 60 ps at typical, tree built to it at SS | met at every corner and mode: 57.2 ps at SS (kernel 2's register-file read clock pin), 48.9 ps at TT, 44.9 ps at FF; register pins at most 28.6 ps at SS; the sign-off clock check reads 23.9 ps at TT | r17, `make checks` |
| port skew | the sign-off command's limit | 34.6 ps against 44.45 ps at SS (28.9 ps in release 1.2) | r17 sign-off |
| slew, capacitance, fanout | Liberty's limits | met | r17 sign-off |
| power at TT | | 81.5 mW (81.3 mW in release 1.2), 1.39 mW leakage, 10.1 mW in the clock tree's cells; the macros' share rests on their models (estimate) | r17 sign-off |
| IR drop | at most 3% | 1.93% (2.52% in release 1.2, 1.61% in release 1.1) | r17 sign-off |
| idle power | at most 15% of full load | 11.6% (11.2% in release 1.2) | r17, `make idle-power` |
| slack spread, filter stages | within 120 ps | **missed**: 189.3 ps (n+10 engine residual +191.1 to m+5 lane load +380.4 ps); 170.9 in r16, 133.5 in r14, 209.2 in r12 | r17, `make checks` |
| datapath fanout | at most 32 | met, worst register 30 loads | r17, `make checks` |
| DRC | none beyond a stock block's | none | r17 sign-off |
| LVS | | passes (metal traced to cell pins) | r17 sign-off |

Figures that rest on the SRAM and register-file models are estimates, because
those models have typical timing only. The outline is fixed from the frozen
RTL's synthesized area (doc/spec.rst, Floorplan), so the duplicated registers
show as utilization above 54%. The plan's estimate of about 50,000 placed
cells was made before the units were sized; about 86,000 is the corrected
planned size, with the cells of each unit in doc/spec.rst (Sizes).

## Hand-off and release

The views of run r17 are committed in `views/` (LEF, Liberty at SS and FF,
the SDC of each mode, described in doc/integration.rst), and the sign-off
command compares every rebuild with them (`[[rebuilt]]` in
signoff/ifs.toml). The models' clock-to-output and setup figures at the SRAM
and register-file paths rest on typical-only models and are estimates.

| release | run | build from | views | threads, time | sign-off | stage spread |
|---|---|---|---|---|---|---|
| 1.3 | r17 | commit 5685b5c | commit 84f4d71 (record f021997) | 8 (the Makefile's default), 2 h 38 min to GDS in one pass, 3 h 37 min with views, sign-off and own checks | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 189.3 ps |
| 1.2 | r16 | commit e66dad6 | commit b22fd63 (record c3dde02) | 8 (the Makefile's default), 2 h 37 min to GDS in one pass, 3 h 40 min with views, sign-off and own checks | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 170.9 ps |
| 1.1 | r14 | commit bdf277c | commit e7e5d71 (record 19d4c35) | 8 (the Makefile's default), about 2 h 30 min to GDS counting each stage's last pass | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 133.5 ps |
| 1.0 | r12 | commit 13d8114 (flow of a211caa) | commit ca247cc | 8, 2 h 35 min | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 209.2 ps |

**Release 1.3** is run r17. `make signoff` ran once, uninterrupted, in a
clean clone of commit 5685b5c at the Makefile's default of eight threads,
and no stage script changed during the run (runs/r17_final_vt4.rst). Inside
the make the sign-off run passed every check but `rebuilt`, which compared
with release 1.2's views (`record`, against release 1.2's figures, passed);
with r17's views committed by `make handoff` (commit 84f4d71), `signoff run
--record` gave SIGNOFF PASS and wrote runs/signoff.csv, and `signoff run
--release` on the same layout gave SIGNOFF PASS, the lock compared in both.
`--record` ran in the clone brought to commit 84f4d71 and `--release` in
it brought to the record commit f021997; their flow differs from the build
commit only in a CI self-test target and the synthesis switch below, and
neither changes the layout or the views that the sign-off reads. Every own check that release 1.2 passes
passes on r17's layout, and the clock-slew check's corrected self-test ran
inside the make and passed. The make ended with failure on the sign-off run
(`rebuilt`) and on the stage-spread check, a listed miss.

Release 1.3 changes the layout only. Each register-file read-data net gets a
buffer for each engine that it loads, before the tree is built; the
register-file gates take a clock branch of their own from the top trunk
level's input net; and each register file has M5 straps of its own, with a
check after the grid that every macro has two of each supply over its M4
pins. The engine accumulate stage, release 1.2's low end at +190.5 ps, rose
to the swap stage's floor (+245.0 ps), but this run's placement put the
engine residual stage at +191.1 ps and the lane load stage at +380.4 ps, so
the spread is 189.3 ps (Open items). The trials behind the changes are in
runs/r17t_trials_vt4.rst.

Since release 1.3, main sets the platform's repeatable-build switch for
synthesis (`SYNTH_REPEATABLE_BUILD`): without it the netlist depends on the
checkout's path, and a clone at another path than r16's synthesized other
nets and placed elsewhere; with it, two checkouts at different paths gave
the same netlist. Run r17 was built without it, so its netlist comes again
only from commit 5685b5c at its clone's path, and even then global
placement was seen to differ between sessions (runs/r17t_trials_vt4.rst).
Main also runs the strap check's self-test in `make ci-place`.

**Release 1.2** is run r16. `make signoff` ran once, uninterrupted, in a
clean clone of commit e66dad6 at the Makefile's default of eight threads, and
no stage script changed during the run (runs/r16_final_vt4.rst). Its
sign-off, views (commit b22fd63) and record (commit c3dde02) were made as
for release 1.3; its stage spread is 170.9 ps, from the engine accumulate
stage (+190.5 ps) to the lane load stage (+361.4 ps).

**Release 1.1** is run r14. `make signoff` ran in a clean clone of commit
32c9f48, which was brought forward before each stage that changed: the clock
split and balance (commit 3112d66) before the tree stage, and the ECO
(commits 170fec9 and bdf277c) twice after its first passes failed, once on a
stalled route and once on the sign-off's electrical check (runs/r14_final_vt4.rst).
Run r14 was therefore made in four parts, across commits 32c9f48, 3112d66,
170fec9 and bdf277c. Every stage that ran before a change was reported
unchanged by its content hash when the make went on, but no single clean run
of bdf277c has been made. Inside the make the sign-off run passed every check but `rebuilt` and
`record`, which compared with release 1.0's views and figures; with r14's
views committed by `make handoff` (commit e7e5d71), `signoff run --record`
gave SIGNOFF PASS (29 checks) and wrote runs/signoff.csv (commit 19d4c35),
and `signoff run --release` on the same layout gave SIGNOFF PASS (30
checks), the lock compared in both. Every own check that release 1.0 passes
passes but one: the clock-pin slew misses at one tree-buffer input (Open
items).

**Release 1.0** is run r12, built from commit 13d8114 with the views of
commit ca247cc. Its erratum: a valid job whose 8-tap footprint ends on the
window's last column or row (`X + N + 3` or `Y + N + 3` equal to 79) is
answered with error 3, because its sequencer tests `X + N + 4 > 79`; with
release 1.0, `X` and `Y` must be kept at most `75 - N`. Release 1.1 fixes it
(doc/integration.rst, Errata of release 1.0).

| figure | release 1.0 (run r12) | run r13 | release 1.1 (run r14) | release 1.2 (run r16) | release 1.3 (run r17) |
|---|---|---|---|---|---|
| slack spread, filter stages (SS) | 209.2 ps, m+7 +155.5 to m+1 +364.7 ps | 130.8 ps, n+10 +128.5 to m+1 +259.3 ps | 133.5 ps, m+3 read data +161.8 to m+5 lane load +295.3 ps | 170.9 ps, n+2 engine accumulate +190.5 to m+5 lane load +361.4 ps | 189.3 ps, n+10 engine residual +191.1 to m+5 lane load +380.4 ps |
| setup, worst at SS | +21.2 ps | +10.3 ps | +6.0 ps | +45.3 ps | +34.9 ps |
| hold, worst at FF | +4.6 ps | +7.4 ps | +2.1 ps | +8.0 ps | +7.9 ps |
| port skew at SS (limit 44.45 ps) | 35.4 ps | 78.5 ps | 40.0 ps | 28.9 ps | 34.6 ps |
| sign-off | SIGNOFF PASS, `--release` PASS | SIGNOFF FAIL (port skew, views, record) | SIGNOFF PASS (29 and 30 checks) | SIGNOFF PASS (29 and 30 checks) | SIGNOFF PASS (29 and 30 checks) |
| mutants caught | 28 of 30, 15 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 (the same draw as r13) | 27 of 30, 16 of 20 (the same seven survivors) | 27 of 30, 16 of 20 |
| coverage, lines and branches | 99.8%, 99.2% | 99.8%, 99.2% | 99.8%, 99.2% | 99.8%, 99.2% |99.8%, 99.2% |
| cells, final and at synthesis | 87,742 and 84,836 | 86,935 and 85,300 | 87,212 and 85,573 | 86,348 and 85,861 | 86,928 and 85,861 |
| hold buffers at the tree stage | 2,921 | 2,316 cells (1,351 insertions) | 1,971 | 1,507 (888 on stream inputs) | 1,354 (717 on stream inputs) |
| SLVT share | 17.4% | 12.6% | 11.2% | 15.5% | 14.4% |
| power at TT (SRAM share an estimate) | 80.7 mW, leakage 1.38 mW | 80.0 mW, leakage 1.33 mW | 80.4 mW, leakage 1.32 mW | 81.3 mW, leakage 1.40 mW, clock tree cells 10.0 mW | 81.5 mW, leakage 1.39 mW, clock tree cells 10.1 mW |
| IR drop | 1.63% | 1.61% | 1.61% | 2.52% | 1.93% |
| idle power | 11.3% | 11.0% | 10.8% | 11.2% | 11.6% |
| clock-pin slew, worst at SS | 56.9 ps | 68.2 ps | **67.7 ps** at SS, one tree-buffer input | 54.0 ps | 57.2 ps |
| datapath fanout, worst register | 31 | 45 | 29 | 30 | 30 |
| window-edge jobs (`X + N + 3` = 79) | error 3 (erratum) | error 3 | results as the model | results as the model | results as the model |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface manual, integration notes, design review |
| rtl/ | SystemVerilog, one module per file, top `ifs` |
| tb/ | self-checking testbench and the SRAM models for simulation |
| model/ | Python reference model |
| tests/ | model tests, generated bench cases and their generators, the four-state reset check, the internal rules (clock-gate closing, totals, copies, the moved datapath), the scan shift and idle-power checks, the bench runs at other sizes (`make bench-sizes`), the equivalence check against release 1.0 (`make test-equivalence`) |
| flow/ | ORFS configuration, Tcl hooks per stage, constraints by mode, the layout checks (flow/checks), views (flow/views) and trials that are not in the flow (flow/trials) |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| views/ | hand-off views of run r17 (release 1.3), written by `make views` and copied by `make handoff` |
| runs/ | table of runs, a record of each, and the sign-off figures (signoff.csv) |

## Tools

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, Python 3 with pytest, the ASAP7 platform of ORFS, and
KLayout's Python module (`$PYTHON_EXE`) with NumPy for the layout pictures
(`flow/layout_picture.py`).
Only SIGNOFF PASS from `signoff run signoff/ifs.toml` counts as signed off.

## Test command

    make ci

This runs the model tests, the four-state reset check (with its self-test on a
broken copy), the clock-gate closing and totals rules on every bench run (with
their self-test on five broken copies), `signoff run signoff/ifs.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement with its constraint, macro, supply,
floorplan and scan checks and their self-tests (`make ci-place`), and
`signoff run --early` on the placed database. `.ci/run` installs what it uses
and calls it.

## Sign-off and views

    make signoff
    make views

`make signoff` builds the layout from a clean checkout to GDS on eight
threads by default (in run r17: 11 minutes to detailed placement, 10 for
the tree stage, 9 for global routing, 44 in detailed routing at about 30 GB,
so nothing else large may run beside it, 22 in the swap stage and 57 in the
ECO stage, mostly its two incremental detailed routes), writes and
checks the views, runs `signoff run signoff/ifs.toml` in both modes, which
also compares the views with the committed ones, and then the project's own
checks, each with its self-test: the floorplan and scan chains on the final
DEF, the four-state reset check, the internal rules, the scan shift through every chain, idle
against full-load power, clock-tree slew at every corner and mode, stage slack
spread and register fanout. Every step runs, and the target fails if one of
them failed. `make views` writes the GDS, LEF, Liberty at SS and FF (each in a
session of its own, with ideal input drivers), the scan netlist, SPEF and the
integration SDC of each mode into `build/views/` and checks them (`make
test-views test-sdc` are the checks' self-tests). `make handoff` checks them
again and copies the LEF, the Liberty files and the two SDC files into
`views/` for the chip. doc/integration.rst describes them.

The stages are `make synth`, `floorplan`, `pdn`, `scan`, `pins`, `place`,
`dplace`, `cts`, `grt`, `route`, `swap`, `eco` and `final`. Each keeps its database under
`build/flow/vt4/` and is redone only when its inputs' content changes. `make
report` gives cell counts, placed timing and a picture, and `VERT_TAPS=2` or
`8` builds the other sizes.

The final stage also draws the layout with its cells coloured by unit into
`build/flow/vt4/final.png`. `make picture` draws the detailed placement and the
final layout again, `make run-picture RUN=r10` copies the final picture to
`runs/img/r10_final.png`, and `make paths` writes the worst path of each path
group in functional mode, setup at SS and hold at FF, to `final_paths.txt`.

## RTL freeze

The RTL is frozen as of the first full pass (run r07). A later RTL change needs
a reason from a report, a review or a failing test, written in its commit. The
changes since, with their reasons, are listed in the specification's RTL
freeze section (doc/spec.rst):

- the lanes' column sequence and write control in one shared
  `ifs_lane_control`, because synthesis merged the lanes' equal copies (run
  r07, sign-off rtl check)
- kept copies of every register that drives more than 32 loads, because the
  fanout check of run r09 found 278 such registers (worst
  `u_reference_read/seg_valid`, 954 loads)
- the sequencer's vertical kernels selected as one-hot terms, because
  synthesis took the kernel table as a ROM and merged kept `back_coef`
  registers into its read port (run r10, `back_coef[52]` with 44 loads)
- the Booth recoding of the window in the lane load stage, the lane's final
  add as a kept Kogge-Stone prefix, the residual's subtraction folded into
  its add and the window row added in the read address stage, because the
  stage-spread check of run r12 found 209.2 ps against 120 ps after three
  layout-only attempts; `make test-equivalence` proves the moved logic equal
  to release 1.0's
- the sequencer's window limit as the interface manual gives it, because
  the design review found valid jobs at window column or row 79 answered
  with error 3 (U11; the new bench run `test=edges` fails on release 1.0)
- the source pixels registered beside each engine, because the
  stage-spread check of run r13 found the residual stage at +128.5 ps with
  the `src_pixels` broadcast at the head of its path
- one enable and select copy a pixel in the reference read, because the
  fanout check of run r13 found `pair_valid[0]` to `[3]` at 45 loads; the
  unread lane nodes and `seg_valid` copies removed, and dead cells swept
  after synthesis (design review U10)
- the rate tables' one-hot entry selects registered in the ring node beside
  `cfg_addr`, because the ten worst setup paths of run r14 (+6.0 to +17.8 ps
  at SS) all ran from `cfg_addr` through the address decode to `rate_value`

## Open items

These stand in `signoff/pending` for the layout that this commit builds
(run r17, release 1.3):

- Slack spread of the filter stages, 189.3 ps against 120 ps (170.9 ps in
  release 1.2, 133.5 ps in release 1.1, 209.2 ps in release 1.0). This is the
  seventh attempt, and the target stays listed; the design is not signed off
  against it. Release 1.2's low end, the engine accumulate stage (n+2), rose
  from +190.5 to +245.0 ps, the swap stage's floor, at both of its causes:
  each register-file read-data net now has a buffer for each engine (routed,
  before the swaps, n+2 read +174.5 ps against r16's +97.6 ps), and the
  register files' read clocks come from a branch of their own, 113 to 123 ps
  before the registers' mean at the tree stage (r16: 56 to 82 ps). The new
  low end is the engine residual stage (n+10, +191.1 ps, all SLVT), whose
  capture registers this run's tree clocks 63.9 ps before its launch
  registers (they hang below different copies of the back-end gates); in
  r16 it reached the floor. The upper end is the lane load stage (m+5,
  +380.4 ps, all RVT, 19.0 ps above r16's). Both ends moved with the
  placement, which this flow does not pin (runs/r17t_trials_vt4.rst).
- The engine read stage (n+1) ended at +241.0 ps, 4.1 ps under r16's, where
  the plan for release 1.3 kept it from falling; it read +154.7 ps at the
  tree stage (r16: +119.8) and +245.4 ps in the swap session.
- IR drop 1.93% (release 1.2: 2.52%, release 1.1: 1.61%; limit 3%): every
  register file now has two pairs of M5 straps of its own, but the worst
  points are still the register files (VSS at kernel 1's, VDD at kernel 0's),
  whose current reaches the M8 mesh through those two pairs and six
  M5-to-M8 stacks a supply, since the core grid's straps stop at their halo.
- Figures worse than release 1.2 with their limits met: port skew 34.6 ps
  against 28.9 ps (limit 44.45 ps); idle power 11.6% against 11.2% (limit
  15%); clock-pin slew 57.2 ps at SS against 54.0 ps (limit 60 ps), at
  kernel 2's register-file read clock pin; setup +34.9 ps against +45.3 ps
  (release 1.0's +21.2 ps kept). Not analysed beyond the run record.
- With the tree built, the enable of kernel 0's register-file gate kept
  +12.7 ps in the tree stage's estimate (kernel 1's +68.1 ps), below the
  100 ps that the plan keeps for paths into the register files: the reset
  synchronizer's output reaches that gate's enable pin through a BUFx2 on
  22.1 fF. Sign-off setup is met there; the branch has no guard for the
  margin (design review X1).

Other open items:

- The hold buffers on the stream inputs into the fill stage registers and
  the ungated registers (717 of the 1,354 at the tree stage of run r17, 888
  of 1,507 in release 1.2) follow the clock skew from the register that the
  input delays count from to the capture registers, which the tree was not
  built to reduce.
- Hold at FF is +7.9 ps in release 1.3 (+45.8 ps at the register files'
  pins). Flat timing at the top can read a block's hold 4 to 6 ps worse than
  the block alone, so the chip should time the macro pins flat.
- The layout is a draw: the same commit placed at another checkout path, or
  in another session at the same path, gave other placements and trees
  (runs/r17t_trials_vt4.rst). Main now makes the netlist path-independent;
  the placer's own variation is not pinned.
- Bench runs at `VERT_TAPS` 2 and 8 beyond the workload (`test=reuse` at
  both, `test=backpressure` at 8) fail their schedule or fill expectations
  in the same way on release 1.0's RTL (doc/design_review.rst, V9); the
  product size is `VERT_TAPS` 4.
