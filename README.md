# Prestwick-IFS

Prestwick-IFS is the AV1 switchable interpolation filter search unit of a video
transcoding accelerator, hardened as one flat ASAP7 macro, `ifs`, at 1.125 GHz.
For each luma block (8x8 to 32x32) it forms all nine kernel-pair predictions
bit-exactly as the AV1 8-bit single-reference convolution does, measures each
against the source by SATD, adds the rate cost and returns the cheapest pair.
It holds two reference windows and two source superblocks in six 256x128 SRAMs
and its intermediate rows in three 128x64 register files.

<img src="runs/img/r14_final.png" width="800" alt="final layout of run r14, cells coloured by unit">

Release 1.1 is run r14: `make signoff` built it in a clean clone to GDS, and
on its final layout `signoff run signoff/ifs.toml --record` and then `signoff
run --release` both give **SIGNOFF PASS** at level ifs (29 and 30 checks),
with the die-area goal met (38,698 um2 against 38,800). The slack spread of
the filter stages is 133.5 ps against 120 ps, so the design is **not signed
off** against the specification's stage-spread target, and the clock-pin slew
misses its target at one tree-buffer input; every other target is met. Release
1.1 also fixes release 1.0's erratum (below), and release 1.0 (run r12) stays
listed.

## Targets and results

Every figure comes from run r14, whose flow is commit bdf277c, unless the row
names another.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 889 ps, every mode and corner | met at every corner and mode, +6.0 ps worst | r14 sign-off |
| hold, every corner | 0 ps | met at every corner and mode, +2.1 ps worst (FF) | r14 sign-off |
| 16x16 block, sustained | at most 600 cycles | 512 | bench `test=workload` |
| bit-exact with the AV1 convolution | every result | all bench runs pass on RTL, synthesized and final netlists, the window-edge jobs of `test=edges` included | r14 sign-off |
| netlist equal to the RTL | | passes | r14 sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 (survivors in doc/verification.rst) | r14 sign-off |
| coverage, lines and branches | 90% | 99.8% and 99.2% | r14 sign-off |
| vertical latency | at most 9 cycles | 9 (RTL assertion) | bench |
| outline | 1.6:1, 54% at floorplan, die at most 38,800 um2 | 248.832 x 155.52 um (38,698 um2), 55.46% at the floorplan | r14 |
| cells | about 86,000 placed (corrected plan), ceiling 100,000 | 87,212 in the final layout without taps, fillers and decaps, 85,573 at synthesis | r14 |
| SLVT share | at most 35% of cells | 11.2% | r14, `make check-final-floorplan` |
| 32 scan chains of at most 500 | | 28 to 349 flops, every chain shifts a pattern | r14, `make scan-shift` |
| clock-pin slew | 60 ps at typical, tree built to it at SS | **missed** at one tree-buffer input: 67.7 ps at SS, 62.9 ps at TT, 61.4 ps at FF (`clkbuf_3_0_0_clk_front/A`); register pins at most 58.7 ps at SS; the sign-off clock check reads 52.1 ps at TT | r14, `make checks` |
| port skew | the sign-off command's limit | 40.0 ps against 44.45 ps at SS | r14 sign-off |
| slew, capacitance, fanout | Liberty's limits | met | r14 sign-off |
| power at TT | | 80.4 mW, 46.0 mW of it in the SRAM models (estimate), 1.32 mW leakage | r14 sign-off |
| IR drop | at most 3% | 1.61% | r14 sign-off |
| idle power | at most 15% of full load | 10.8% | r14, `make idle-power` |
| slack spread, filter stages | within 120 ps | **missed**: 133.5 ps (m+3 read data +161.8 to m+5 lane load +295.3 ps); 130.8 in r13, 209.2 in r12 | r14, `make checks` |
| datapath fanout | at most 32 | met, worst register 29 loads (also 29 on the synthesized netlist) | r14, `make checks` |
| DRC | none beyond a stock block's | none | r14 sign-off |
| LVS | | passes (metal traced to cell pins) | r14 sign-off |

Figures that rest on the SRAM and register-file models are estimates, because
those models have typical timing only. The outline is fixed from the frozen
RTL's synthesized area (doc/spec.rst, Floorplan), so the duplicated registers
show as utilization above 54%. The plan's estimate of about 50,000 placed
cells was made before the units were sized; about 86,000 is the corrected
planned size, with the cells of each unit in doc/spec.rst (Sizes).

## Hand-off and release

The views of run r14 are committed in `views/` (LEF, Liberty at SS and FF,
the SDC of each mode, described in doc/integration.rst), and the sign-off
command compares every rebuild with them (`[[rebuilt]]` in
signoff/ifs.toml). The models' clock-to-output and setup figures at the SRAM
and register-file paths rest on typical-only models and are estimates.

| release | run | build from | views | threads, time | sign-off | stage spread |
|---|---|---|---|---|---|---|
| 1.1 | r14 | commit bdf277c | commit e7e5d71 (record 19d4c35) | 8 (the Makefile's default), about 2 h 30 min to GDS counting each stage's last pass | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 133.5 ps |
| 1.0 | r12 | commit 13d8114 (flow of a211caa) | commit ca247cc | 8, 2 h 35 min | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 209.2 ps |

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

Main has moved on from release 1.1 towards release 1.2, which is not yet
built: the SRAMs are flipped so that their read-data pins face the core, the
ring node registers the rate table's entry selects (the ten worst setup paths
of r14), placement buffers over 32 loads are copied, the ECO times a delay
cell's net again and reports hold on its routed result, the swap stage keeps
25 ps of setup, and the tree of `clk` is built by level with a copy of a
gate for each region of its registers. The figures and views above remain
release 1.1's; the trials are in runs/r15_place_vt4.rst.

**Release 1.0** is run r12, built from commit 13d8114 with the views of
commit ca247cc. Its erratum: a valid job whose 8-tap footprint ends on the
window's last column or row (`X + N + 3` or `Y + N + 3` equal to 79) is
answered with error 3, because its sequencer tests `X + N + 4 > 79`; with
release 1.0, `X` and `Y` must be kept at most `75 - N`. Release 1.1 fixes it
(doc/integration.rst, Errata of release 1.0).

| figure | release 1.0 (run r12) | run r13 | release 1.1 (run r14) |
|---|---|---|---|
| slack spread, filter stages (SS) | 209.2 ps, m+7 +155.5 to m+1 +364.7 ps | 130.8 ps, n+10 +128.5 to m+1 +259.3 ps | 133.5 ps, m+3 read data +161.8 to m+5 lane load +295.3 ps |
| setup, worst at SS | +21.2 ps | +10.3 ps | +6.0 ps |
| hold, worst at FF | +4.6 ps | +7.4 ps | +2.1 ps |
| port skew at SS (limit 44.45 ps) | 35.4 ps | 78.5 ps | 40.0 ps |
| sign-off | SIGNOFF PASS, `--release` PASS | SIGNOFF FAIL (port skew, views, record) | SIGNOFF PASS (29 and 30 checks) |
| mutants caught | 28 of 30, 15 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 (the same draw as r13) |
| coverage, lines and branches | 99.8%, 99.2% | 99.8%, 99.2% | 99.8%, 99.2% |
| cells, final and at synthesis | 87,742 and 84,836 | 86,935 and 85,300 | 87,212 and 85,573 |
| hold buffers at the tree stage | 2,921 | 2,316 cells (1,351 insertions) | 1,971 |
| SLVT share | 17.4% | 12.6% | 11.2% |
| power at TT (SRAM share an estimate) | 80.7 mW, leakage 1.38 mW | 80.0 mW, leakage 1.33 mW | 80.4 mW, leakage 1.32 mW |
| IR drop | 1.63% | 1.61% | 1.61% |
| idle power | 11.3% | 11.0% | 10.8% |
| clock-pin slew, worst at SS | 56.9 ps | 68.2 ps | **67.7 ps** at SS, one tree-buffer input |
| datapath fanout, worst register | 31 | 45 | 29 |
| window-edge jobs (`X + N + 3` = 79) | error 3 (erratum) | error 3 | results as the model |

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
| views/ | hand-off views of run r14 (release 1.1), written by `make views` and copied by `make handoff` |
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
threads by default (in run r14: 10 minutes to detailed placement, 9 for the
tree stage, 10 for global routing, 51 in detailed routing at 31 GB, so
nothing else large may run beside it, 15 in the swap stage and 41 in the ECO
stage, mostly its incremental detailed route), writes and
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

## Open items

These stand in `signoff/pending` for the layout that this commit builds
(run r14):

- Slack spread of the filter stages, 133.5 ps against 120 ps (130.8 ps in
  run r13, 209.2 ps in release 1.0). This is the fifth attempt, and the
  target stays listed. The lower end is the read data stage (m+3,
  +161.8 ps, all SLVT): its worst path spends about 350 ps in the wire from a
  window SRAM's read-data pin to the reference read, which global placement
  puts about 150 um away in the south-east corner. A placement region for
  the reference read was refused by the placer, which counts the SRAM row's
  channel blockages as fixed area inside any region (runs/r14_final_vt4.rst,
  Trials). The upper end is the lane load stage (m+5, +295.3 ps), all RVT,
  which no slower threshold can bring down. The residual stage, r13's lower
  end, reached the swap floor with the source copy (+215.1 ps in the swap
  session). The design is not signed off against this target.
- Clock-pin slew, 67.7 ps at SS against 60 ps in run r14 (62.9 ps at TT,
  61.4 ps at FF), at one tree-buffer input below the front-end gate
  (`clkbuf_3_0_0_clk_front/A`, on a net of three loads that the clock
  split's estimate with 40% longer wires read at 70.6 ps). The split leaves
  such nets alone where a repeater would exceed the two split levels that
  hold the port skew; release 1.0 passes. Register clock pins are at most
  58.7 ps.

Other open items:

- The hold buffers on the stream inputs into the fill stage registers and
  the ungated registers (1,038 of the 1,971 at the tree stage of run r14)
  come from the input hold budget against a clock latency of about 435 ps
  at SS; a shallower tree is the next step (runs/r14_final_vt4.rst).
- Hold at FF is +2.1 ps in release 1.1, on a source SRAM write-data pin
  (`u_fill/src_wr_data[89]`). The swap and ECO stages leave 8 ps in their own session, and the
  sign-off reads less at the SRAM pins. Flat timing at the top can read a
  block's hold 4 to 6 ps worse than the block alone, so the chip should time
  these pins flat.
- Bench runs at `VERT_TAPS` 2 and 8 beyond the workload (`test=reuse` at
  both, `test=backpressure` at 8) fail their schedule or fill expectations
  in the same way on release 1.0's RTL (doc/design_review.rst, V9); the
  product size is `VERT_TAPS` 4.
