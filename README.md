# Prestwick-IFS

Prestwick-IFS is the AV1 switchable interpolation filter search unit of a video
transcoding accelerator, hardened as one flat ASAP7 macro, `ifs`, at 1.125 GHz.
For each luma block (8x8 to 32x32) it forms all nine kernel-pair predictions
bit-exactly as the AV1 8-bit single-reference convolution does, measures each
against the source by SATD, adds the rate cost and returns the cheapest pair.
It holds two reference windows and two source superblocks in six 256x128 SRAMs
and its intermediate rows in three 128x64 register files.

<img src="runs/img/r16_final.png" width="800" alt="final layout of run r16, cells coloured by unit">

Release 1.2 is run r16: `make signoff` built it in one uninterrupted pass
in a clean clone of commit e66dad6 at the default eight threads, and on its
final layout, with its views committed, `signoff run signoff/ifs.toml
--record` and then `signoff run --release` both give **SIGNOFF PASS** at
level ifs (29 and 30 checks), with the die-area goal met (38,698 um2 against
38,800). The slack spread of the filter stages is 170.9 ps against 120 ps,
so the design is **not signed off** against the specification's
stage-spread target; every other target is met. Setup (+45.3 ps) and hold
(+8.0 ps) are above release 1.0's margins. Releases 1.1 (run r14) and 1.0
(run r12) stay listed.

## Targets and results

Every figure comes from run r16, built from commit e66dad6, unless the row
names another.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 889 ps, every mode and corner | met at every corner and mode, +45.3 ps worst (`job_valid` to `u_sequencer/queue_head[13]`) | r16 sign-off |
| hold, every corner | 0 ps | met at every corner and mode, +8.0 ps worst (FF, a scan path in a SATD unit; 8.1 ps at a register file's write-data pin) | r16 sign-off |
| 16x16 block, sustained | at most 600 cycles | 512 | bench `test=workload` |
| bit-exact with the AV1 convolution | every result | all bench runs pass on RTL, synthesized and final netlists, the window-edge jobs of `test=edges` included | r16 sign-off |
| netlist equal to the RTL | | passes | r16 sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 (survivors in doc/verification.rst) | r16 sign-off |
| coverage, lines and branches | 90% | 99.8% and 99.2% | r16 sign-off |
| vertical latency | at most 9 cycles | 9 (RTL assertion) | bench |
| outline | 1.6:1, 54% at floorplan, die at most 38,800 um2 | 248.832 x 155.52 um (38,698 um2), 55.51% at the floorplan | r16 |
| cells | about 86,000 placed (corrected plan), ceiling 100,000 | 86,348 in the final layout without taps, fillers and decaps, 85,861 at synthesis | r16 |
| SLVT share | at most 35% of cells | 15.5% (11.2% in release 1.1) | r16, `make check-final-floorplan` |
| 32 scan chains of at most 500 | | 28 to 349 flops, every chain shifts a pattern | r16, `make scan-shift` |
| clock-pin slew | 60 ps at typical, tree built to it at SS | met at every corner and mode: 54.0 ps at SS (a register file's clock repeater), 45.2 ps at TT, 41.0 ps at FF; register pins at most 31.4 ps at SS; the sign-off clock check reads 26.0 ps at TT | r16, `make checks` |
| port skew | the sign-off command's limit | 28.9 ps against 44.45 ps at SS | r16 sign-off |
| slew, capacitance, fanout | Liberty's limits | met | r16 sign-off |
| power at TT | | 81.3 mW, 45.7 mW of it in the SRAM models (estimate), 1.40 mW leakage, 10.0 mW in the clock tree's cells | r16 sign-off |
| IR drop | at most 3% | 2.52% (1.61% in release 1.1) | r16 sign-off |
| idle power | at most 15% of full load | 11.2% | r16, `make idle-power` |
| slack spread, filter stages | within 120 ps | **missed**: 170.9 ps (n+2 engine accumulate +190.5 to m+5 lane load +361.4 ps); 133.5 in r14, 209.2 in r12 | r16, `make checks` |
| datapath fanout | at most 32 | met, worst register 30 loads | r16, `make checks` |
| DRC | none beyond a stock block's | none | r16 sign-off |
| LVS | | passes (metal traced to cell pins) | r16 sign-off |

Figures that rest on the SRAM and register-file models are estimates, because
those models have typical timing only. The outline is fixed from the frozen
RTL's synthesized area (doc/spec.rst, Floorplan), so the duplicated registers
show as utilization above 54%. The plan's estimate of about 50,000 placed
cells was made before the units were sized; about 86,000 is the corrected
planned size, with the cells of each unit in doc/spec.rst (Sizes).

## Hand-off and release

The views of run r16 are committed in `views/` (LEF, Liberty at SS and FF,
the SDC of each mode, described in doc/integration.rst), and the sign-off
command compares every rebuild with them (`[[rebuilt]]` in
signoff/ifs.toml). The models' clock-to-output and setup figures at the SRAM
and register-file paths rest on typical-only models and are estimates.

| release | run | build from | views | threads, time | sign-off | stage spread |
|---|---|---|---|---|---|---|
| 1.2 | r16 | commit e66dad6 | commit b22fd63 (record c3dde02) | 8 (the Makefile's default), 2 h 37 min to GDS in one pass, 3 h 40 min with views, sign-off and own checks | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 170.9 ps |
| 1.1 | r14 | commit bdf277c | commit e7e5d71 (record 19d4c35) | 8 (the Makefile's default), about 2 h 30 min to GDS counting each stage's last pass | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 133.5 ps |
| 1.0 | r12 | commit 13d8114 (flow of a211caa) | commit ca247cc | 8, 2 h 35 min | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 209.2 ps |

**Release 1.2** is run r16. `make signoff` ran once, uninterrupted, in a
clean clone of commit e66dad6 at the Makefile's default of eight threads, and
no stage script changed during the run (runs/r16_final_vt4.rst). Inside the
make the sign-off run passed every check but `rebuilt` and `record`, which
compared with release 1.1's views and figures; with r16's views committed by
`make handoff` (commit b22fd63), `signoff run --record` gave SIGNOFF PASS (29
checks) and wrote runs/signoff.csv, and `signoff run --release` on the same
layout gave SIGNOFF PASS (30 checks), the lock compared in both. Every own
check that release 1.0 passes passes on r16's layout, the clock-pin slew
included. The make itself ended with failure on two steps: the stage-spread
check (a listed miss, which release 1.0 misses too) and the clock-slew
check's self-test, whose broken copy weakened only the tree builder's
buffers and so left the level-built tree of `clk` intact; the self-test was
corrected after the run (commit a5921be, `flow/checks/bad_layout.tcl`, not a
stage script) and, run on r16's final layout, fails the broken copy as it
should.

Release 1.2 changes the layout. The SRAMs are flipped so
that their read-data pins face the core, the transpose buffers stand at
quarters of the core's width, the tree of `clk` is built by level with a
copy of a gate for each region of its registers, placement buffers over 32
loads are copied, the ECO times a delay cell's net again and reports hold on
its routed result, and the swap stage keeps 25 ps of setup and raises the low
stages to 245 ps. Its one RTL change registers the rate tables' one-hot
entry selects in the ring node, loaded at the same edge as the address, so
the function and the interface are release 1.1's (RTL freeze, below).
Since release 1.2, main adds only a trial option to the clock tree, off by
default; with it off, the tree stage on r16's placement reproduced r16's
tree-stage figures (runs/r16_final_vt4.rst), and the clock-slew self-test's
broken copy covers the new tree.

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

| figure | release 1.0 (run r12) | run r13 | release 1.1 (run r14) | release 1.2 (run r16) |
|---|---|---|---|---|
| slack spread, filter stages (SS) | 209.2 ps, m+7 +155.5 to m+1 +364.7 ps | 130.8 ps, n+10 +128.5 to m+1 +259.3 ps | 133.5 ps, m+3 read data +161.8 to m+5 lane load +295.3 ps | 170.9 ps, n+2 engine accumulate +190.5 to m+5 lane load +361.4 ps |
| setup, worst at SS | +21.2 ps | +10.3 ps | +6.0 ps | +45.3 ps |
| hold, worst at FF | +4.6 ps | +7.4 ps | +2.1 ps | +8.0 ps |
| port skew at SS (limit 44.45 ps) | 35.4 ps | 78.5 ps | 40.0 ps | 28.9 ps |
| sign-off | SIGNOFF PASS, `--release` PASS | SIGNOFF FAIL (port skew, views, record) | SIGNOFF PASS (29 and 30 checks) | SIGNOFF PASS (29 and 30 checks) |
| mutants caught | 28 of 30, 15 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 (the same draw as r13) | 27 of 30, 16 of 20 (the same seven survivors) |
| coverage, lines and branches | 99.8%, 99.2% | 99.8%, 99.2% | 99.8%, 99.2% | 99.8%, 99.2% |
| cells, final and at synthesis | 87,742 and 84,836 | 86,935 and 85,300 | 87,212 and 85,573 | 86,348 and 85,861 |
| hold buffers at the tree stage | 2,921 | 2,316 cells (1,351 insertions) | 1,971 | 1,507 (888 on stream inputs) |
| SLVT share | 17.4% | 12.6% | 11.2% | 15.5% |
| power at TT (SRAM share an estimate) | 80.7 mW, leakage 1.38 mW | 80.0 mW, leakage 1.33 mW | 80.4 mW, leakage 1.32 mW | 81.3 mW, leakage 1.40 mW, clock tree cells 10.0 mW |
| IR drop | 1.63% | 1.61% | 1.61% | 2.52% |
| idle power | 11.3% | 11.0% | 10.8% | 11.2% |
| clock-pin slew, worst at SS | 56.9 ps | 68.2 ps | **67.7 ps** at SS, one tree-buffer input | 54.0 ps |
| datapath fanout, worst register | 31 | 45 | 29 | 30 |
| window-edge jobs (`X + N + 3` = 79) | error 3 (erratum) | error 3 | results as the model | results as the model |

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
| views/ | hand-off views of run r16 (release 1.2), written by `make views` and copied by `make handoff` |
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
threads by default (in run r16: 10 minutes to detailed placement, 12 for the
tree stage, 9 for global routing, 49 in detailed routing at about 30 GB, so
nothing else large may run beside it, 25 in the swap stage and 45 in the ECO
stage, mostly its incremental detailed route and one DRT-1231 retry), writes and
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
(run r16, release 1.2):

- Slack spread of the filter stages, 170.9 ps against 120 ps (133.5 ps in
  release 1.1, 209.2 ps in release 1.0). This is the sixth attempt, and the
  target stays listed; the design is not signed off against it. Flipping
  the SRAMs so that their read-data pins face the core lifted release 1.1's
  low end, the read data stage, from +161.8 to +356.2 ps. The low end is now
  the engine accumulate stage (n+2, +190.5 ps, all SLVT), for two reasons:
  the register files' read clock arrives 7.9 ps after the engines' capture
  clock, because the stage that moves a macro's gate earlier
  (`clock_macros`) only steps past the tree builder's delay buffers and the
  level-built tree already puts those gates on its first trunk level (it
  asked for 108 to 132 ps earlier, and the write paths have 332 to 479 ps);
  and each read-data pin drives 33 loads in three engines without a buffer
  (141.8 ps to the first gate's output). The upper end is the lane load
  stage (m+5, +361.4 ps, all RVT). Hanging the register-file gates one or two
  levels higher on the shared trunk, tried at the tree stage on r16's
  placement, raised n+2 by 21.5 and 41.0 ps but made the trunk later for
  every group and needed 476 and 545 more hold buffers, so it stays out of
  the flow. The next step is a branch of its own for those gates and a
  buffer for each engine on the read data (runs/r16_final_vt4.rst).
- Figures worse than release 1.1 with their limits met: IR drop 2.52%
  against 1.61% (limit 3%), worst at the kernel 0 register file, which this
  floorplan moved to a quarter of the core's width, where one pair of the
  core's M5 straps crosses its M4 supply pins instead of two (read from the
  final DEF; the fix is to place the register files on the strap pitch);
  SLVT share 15.5% against 11.2% (limit 35%) and leakage at TT 1.40
  against 1.32 mW, from the swap's floors at 245 and 255 ps; idle power
  11.2% against 10.8% (limit 15%); the worst datapath register at 30 loads
  (`g_pair[8].u_engine/booth_two[5]`) against 29 (limit 32). The last two
  are not analysed.
- The tree of `clk` has 13 to 15 series levels from the port to the
  register groups at the tree stage, against 12 to 14 in release 1.1, though
  its mean insertion is lower (411.8 against 434.0 ps at the tree stage,
  371.2 against 392.8 ps in the sign-off): the trunk has four levels and two
  repeaters, and the clock split put two BUFx12 on the root's path.

Other open items:

- The hold buffers on the stream inputs into the fill stage registers and
  the ungated registers (888 of the 1,507 at the tree stage of run r16,
  1,038 of 1,971 in release 1.1) follow the clock skew from the register that
  the input delays count from to the capture registers, which the tree was
  not built to reduce.
- Hold at FF is +8.0 ps in release 1.2 (8.1 ps at a register file's
  write-data pin). Flat timing at the top can read a block's hold 4 to 6 ps
  worse than the block alone, so the chip should time the macro pins flat.
- Bench runs at `VERT_TAPS` 2 and 8 beyond the workload (`test=reuse` at
  both, `test=backpressure` at 8) fail their schedule or fill expectations
  in the same way on release 1.0's RTL (doc/design_review.rst, V9); the
  product size is `VERT_TAPS` 4.
