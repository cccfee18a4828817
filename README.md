# Prestwick-IFS

Prestwick-IFS is the AV1 switchable interpolation filter search unit of a video
transcoding accelerator, hardened as one flat ASAP7 macro, `ifs`, at 1.125 GHz.
For each luma block (8x8 to 32x32) it forms all nine kernel-pair predictions
bit-exactly as the AV1 8-bit single-reference convolution does, measures each
against the source by SATD, adds the rate cost and returns the cheapest pair.
It holds two reference windows and two source superblocks in six 256x128 SRAMs
and its intermediate rows in three 128x64 register files.

<img src="runs/img/r12_final.png" width="800" alt="final layout of run r12, cells coloured by unit">

Release 1.0 is run r12: `make signoff` built it in a clean clone to GDS, and
the sign-off command gives **SIGNOFF PASS** at level ifs on its final layout,
with the die-area goal met (38,698 um2 against 38,800), and `signoff run
--release` gives SIGNOFF PASS as well. Every own check passes but one: the
slack spread of the filter stages is 209.2 ps against 120 ps. The design is
therefore **not signed off** against the specification's stage-spread target.

Run r13 built the RTL whose filter stages were rebalanced against that
spread (doc/spec.rst, Stage budget). It brought the spread from 209.2 to
130.8 ps, still 10.8 ps over the target, and its layout is not a release:
three scan-chain end registers there are clocked up to 78.5 ps from the mean,
over the sign-off port-skew limit of 44.45 ps, and two clock pins and five
registers miss the project's clock-slew and fanout targets
(runs/r13_final_vt4.rst). A `make signoff` on this commit builds run r13's
layout. Its sign-off run inside the make failed on the port skew and on the
views and record, which are release 1.0's (below); these misses and the
own checks' are listed in `signoff/pending`. The RTL is frozen (see below).

## Targets and results

Every figure comes from run r12, whose flow is commit a211caa, unless the row
names another.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 889 ps, every mode and corner | met at every corner and mode, +21.2 ps worst (`u_ring_node/cfg_addr[18]` to `rate_value[5]`) | r12 sign-off |
| hold, every corner | 0 ps | met at every corner and mode, +4.6 ps worst (FF, `u_fill/ref_wr_data[113]` into window 1's SRAM) | r12 sign-off |
| 16x16 block, sustained | at most 600 cycles | 512 | bench `test=workload` |
| bit-exact with the AV1 convolution | every result | all bench runs pass on RTL, synthesized and final netlists | r12 sign-off |
| netlist equal to the RTL | | passes; 177 of 32,843 compare points rest on 20,000 random cycles, not a proof | r12 sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 (survivors in doc/verification.rst) | r12 sign-off |
| coverage, lines and branches | 90% | 99.8% and 99.2% | r12 sign-off |
| vertical latency | at most 9 cycles | 9 (RTL assertion) | bench |
| outline | 1.6:1, 54% at floorplan, die at most 38,800 um2 | 248.832 x 155.52 um (38,698 um2), 55.09% at the floorplan | r12 |
| cells | about 86,000 placed (corrected plan), ceiling 100,000 | 87,742 in the final layout without taps, fillers and decaps, 84,836 at synthesis | r12 |
| SLVT share | at most 35% of cells | 17.4% | r12, `make check-final-floorplan` |
| 32 scan chains of at most 500 | | 28 to 337 flops, every chain shifts a pattern | r12, `make scan-shift` |
| clock-pin slew | 60 ps at typical, tree built to it at SS | met at every corner and mode: 56.9 ps at SS, 53.2 ps at TT, 52.7 ps at FF; register pins at most 44.0 ps | r12, `make checks` |
| port skew | the sign-off command's limit | 35.4 ps against 44.45 ps at SS | r12 sign-off |
| slew, capacitance, fanout | Liberty's limits | met | r12 sign-off |
| power at TT | | 80.7 mW, 45.9 mW of it in the SRAM models (estimate), 1.38 mW leakage | r12 sign-off |
| IR drop | at most 3% | 1.63% | r12 sign-off |
| idle power | at most 15% of full load | 11.3% | r12, `make idle-power` |
| slack spread, filter stages | within 120 ps | **missed**: 209.2 ps (m+7 lane write +155.5 to m+1 read address +364.7 ps); 218.8 in r11, 339.0 in r10 | r12, `make checks` |
| datapath fanout | at most 32 | met, worst register 31 loads | r12, `make checks` |
| DRC | none beyond a stock block's | none | r12 sign-off |
| LVS | | passes (metal traced to cell pins) | r12 sign-off |

Figures that rest on the SRAM and register-file models are estimates, because
those models have typical timing only. The outline is fixed from the frozen
RTL's synthesized area (doc/spec.rst, Floorplan), so the duplicated registers
show as utilization above 54%. The plan's estimate of about 50,000 placed
cells was made before the units were sized; about 86,000 is the corrected
planned size, with the cells of each unit in doc/spec.rst (Sizes).

## Hand-off and release

The views of run r12 are committed in `views/` (LEF, Liberty at SS and FF,
the SDC of each mode, described in doc/integration.rst), and the sign-off
command compares every rebuild with them (`[[rebuilt]]` in
signoff/ifs.toml). The models' clock-to-output and setup figures at the SRAM
and register-file paths rest on typical-only models and are estimates.

| release | run | build from | views | sign-off | stage spread |
|---|---|---|---|---|---|
| 1.0 | r12 | commit 13d8114 (flow of a211caa) | commit ca247cc | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 209.2 ps |

**Release 1.0** is run r12: the layout that `make signoff` builds from the
flow of commit a211caa, with the views of commit ca247cc. Commit 13d8114
holds that flow with the release's documents and views, so a checkout of it
rebuilds release 1.0. On that layout
`signoff run signoff/ifs.toml --record` and then `signoff run
signoff/ifs.toml --release` both give SIGNOFF PASS (29 and 30 checks), and
every figure in the table above comes from it unless its row names another
source. Run r12 was `make signoff` in a clean clone, whose flow, constraint
and RTL files are those of commit 13d8114 (only documents, records and views
changed after a211caa). A second `make signoff NUM_CORES=8` from a clean
clone of commit cc5921b rebuilt the same layout: its stage logs (repairs,
routing violations, swaps, ECO cells) and its final DEF, netlist and SDC are
identical to run r12's, and its SPEF differs only in the date line. Its GDS
differs in 1,416 bytes, which were not examined (GDS records carry the
write date). That rebuild's own sign-off run was stopped before it ended,
so its verdict is not part of the release.

No release 1.1 was made. Run r13 (`make signoff NUM_CORES=8` in a clean
clone of commit 36efeee, the swap stage and the stages after it run again
at commit efe72e0 with the leakage recovery at 225 ps) is the RTL
rebalancing built and measured at routing. Against release 1.0 it closes
most of the spread (130.8 ps), but it fails the sign-off port-skew limit on
three scan-chain end registers, and the project's clock-slew and fanout
checks, which release 1.0 passes. Its views were therefore not committed,
and `rebuilt` compares its rebuild with release 1.0's views. The table below
gives its figures beside release 1.0's.

| figure | release 1.0 (run r12) | run r13 |
|---|---|---|
| slack spread, filter stages (SS) | 209.2 ps, m+7 +155.5 to m+1 +364.7 ps | 130.8 ps, n+10 +128.5 to m+1 +259.3 ps |
| setup, worst at SS | +21.2 ps | +10.3 ps |
| hold, worst at FF | +4.6 ps | +7.4 ps |
| port skew at SS (limit 44.45 ps) | 35.4 ps | **78.5 ps**, three scan-chain end registers |
| sign-off | SIGNOFF PASS, `--release` PASS | SIGNOFF FAIL: clocks (port skew), rebuilt and record (views and record are release 1.0's) |
| mutants caught | 28 of 30, 15 of 20 | 27 of 30, 16 of 20 (a new draw; of its three survivors in the first set, two are equivalent and one power-only) |
| coverage, lines and branches | 99.8%, 99.2% | 99.8%, 99.2% |
| cells, final and at synthesis | 87,742 and 84,836 | 86,935 and 85,300 |
| hold buffers before routing | 2,921 + 86 | 2,316 + 268 insertions (1,351 insertions at the tree stage) |
| SLVT share | 17.4% | 12.6% |
| power at TT (SRAM share an estimate) | 80.7 mW, leakage 1.38 mW | 80.0 mW, leakage 1.33 mW |
| IR drop | 1.63% | 1.61% |
| idle power | 11.3% | 11.0% |
| clock-pin slew, worst | 56.9 ps at SS | **68.2 ps** at SS, two tree-buffer inputs (64.5 ps at TT) |
| datapath fanout, worst register | 31 | **45**, five registers over 32 in the reference read |
| DRC, LVS | none, passes | none, passes |

In release 1.0, signed off by the sign-off command: function against the model, equivalence,
timing at every corner and mode, electrical limits, clocks and port skew,
power and IR drop, DRC, LVS, routing and the views. The project's own checks
pass for floorplan, SLVT share, scan chains and shift, four-state reset,
internal rules, idle power, clock-tree slew and fanout.

Open in release 1.0: the slack spread of the filter stages, 209.2 ps
against 120 ps at SS, from the lane write stage (m+7, +155.5 ps) to the read
address stage (m+1, +364.7 ps), after three layout-only attempts (register
copies by load cluster in run r10, a slack floor with leakage recovery in run
r11, the macros' read clocks earlier in run r12). Every stage meets the
clock; the target is the specification's balance between stages.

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
| views/ | hand-off views of run r12 (release 1.0), written by `make views` and copied by `make handoff` |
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

`make signoff` builds the layout from a clean checkout to GDS (1 h 53 min on
8 threads in run r12, 47 minutes of it in detailed routing at 31 GB, so
nothing else large may run beside it, and 29 minutes in the ECO stage, mostly
its incremental detailed route), writes and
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

## Open items

These stand in `signoff/pending` for the layout that this commit builds
(run r13):

- Slack spread of the filter stages, 130.8 ps against 120 ps in run r13
  (209.2 ps in release 1.0). The residual stage (n+10, +128.5 ps) is the
  lower end: folding the source pixel into its add put the broadcast of
  `src_pixels` to the nine engines at the head of the path. The read address
  stage (m+1, +259.3 ps) is the upper end, on the moved window-row add. The
  next step is the source pixels registered beside each engine, or the
  subtraction back after the add as a carry-select; neither has been built.
  The design is not signed off against this target.
- Port skew, 78.5 ps at SS against 44.45 ps in run r13, on three scan-chain
  end registers in the reference read whose clock runs through five series
  buffers of the clock split. The split must keep port registers off its
  series levels, or the chain ends must move; release 1.0 passes (35.4 ps).
- Clock-pin slew, 68.2 ps at SS against 60 ps in run r13 (64.5 ps at TT),
  on two tree-buffer inputs whose routed nets came out longer than the
  clock split's estimate; release 1.0 passes.
- Datapath fanout in run r13: the reference read's `pair_valid[0]` to `[3]`
  drive 45 loads and `pair_offset[28]` 34, since synthesis mapped their
  enables differently from run r12 (worst register 31); the copies' slices
  need to be narrower.
- `rebuilt` and `record`: the committed views and runs/signoff.csv are
  release 1.0's, since run r13 is not a release.

Other open items:

- A job whose window reaches column or row 79 (`X+N+3` = 79) is answered
  with error 3 by the RTL, which tests `X+N+4 > 79`, while the interface
  manual and the model accept it, in release 1.0 as now. No bench run draws
  such a job (doc/design_review.rst, U11). The RTL has not been changed for
  it.
- The leakage recovery at 225 ps lowered the residual stage by 1.3 ps in run
  r13 (from the load and slew of slowed cells beside its path), although the
  recovery should never lower the least stage slack.
- The hold buffers on the stream inputs into the fill stage registers (1,199
  of the 2,316 cells at the tree stage of run r13) come from the input hold
  budget against the clock latency; a larger delay cell would halve them and
  was not tried (runs/r13_final_vt4.rst).
- Hold at FF is +4.6 ps on an SRAM write-data pin in release 1.0 (+7.4 ps
  in run r13). The swap and ECO stages
  leave 8 ps in their own session, and the sign-off reads about 3.5 ps less
  at the SRAM pins. Flat timing at the top can read a block's hold 4 to 6 ps
  worse than the block alone, so the chip should time these pins flat.
