# Prestwick-IFS

Prestwick-IFS is the AV1 switchable interpolation filter search unit of a video
transcoding accelerator, hardened as one flat ASAP7 macro, `ifs`, at 1.125 GHz.
For each luma block (8x8 to 32x32) it forms all nine kernel-pair predictions
bit-exactly as the AV1 8-bit single-reference convolution does, measures each
against the source by SATD, adds the rate cost and returns the cheapest pair.
It holds two reference windows and two source superblocks in six 256x128 SRAMs
and its intermediate rows in three 128x64 register files.

<img src="runs/img/r12_final.png" width="800" alt="final layout of run r12, cells coloured by unit">

In run r12, `make signoff` built the design in a clean clone to GDS, ran the
sign-off command in both modes and then the project's own checks. The
sign-off command gives **SIGNOFF PASS** at level ifs on the final layout,
with the die-area goal met (38,698 um2 against 38,800), and `signoff run
--release` gives SIGNOFF PASS as well. Every own check passes but one: the
slack spread of the filter stages is 209.2 ps against 120 ps, left open
after three attempts and listed in `signoff/pending` with its cause. The
design is therefore **not signed off** against the specification's
stage-spread target. Release 1.0 is this layout, with that item open
(below). The RTL is frozen (see below).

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

**Release 1.0** is run r12: the layout that `make signoff` builds from the
flow of commit a211caa, with the views of commit ca247cc. On that layout
`signoff run signoff/ifs.toml --record` and then `signoff run
signoff/ifs.toml --release` both give SIGNOFF PASS (29 and 30 checks), and
every figure in the table above comes from it unless its row names another
source. Run r12 was `make signoff` in a clean clone, whose flow, constraint
and RTL files are those of this commit (only documents, records and views
changed after a211caa). A second `make signoff NUM_CORES=8` from a clean
clone of commit cc5921b rebuilt the same layout: its stage logs (repairs,
routing violations, swaps, ECO cells) and its final DEF, netlist and SDC are
identical to run r12's, and its SPEF differs only in the date line. Its GDS
differs in 1,416 bytes, which were not examined (GDS records carry the
write date). That rebuild's own sign-off run had not finished when this
release was recorded, so its verdict is not part of it.

Signed off by the sign-off command: function against the model, equivalence,
timing at every corner and mode, electrical limits, clocks and port skew,
power and IR drop, DRC, LVS, routing and the views. The project's own checks
pass for floorplan, SLVT share, scan chains and shift, four-state reset,
internal rules, idle power, clock-tree slew and fanout.

Open in release 1.0 (from `signoff/pending`):

- Slack spread of the filter stages, 209.2 ps against 120 ps at SS, from the
  lane write stage (m+7, +155.5 ps) to the read address stage (m+1,
  +364.7 ps). Three attempts were made: register copies by load cluster (run
  r10), a slack floor with leakage recovery in the swap stage (run r11), and
  the macros' read clocks earlier (run r12, which lifted the engine
  accumulate stage from +141.3 to +199.8 ps). The lane write stage's cells
  are all SLVT, and useful skew cannot lift it (its start registers end the
  lane tree stage at +200.2 ps, and its end registers include a scan chain's
  last register, held to the port-skew limit). Closing it needs logic moved
  out of that stage in the RTL. Every stage meets the clock; the target is
  the specification's balance between stages.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface manual, integration notes, design review |
| rtl/ | SystemVerilog, one module per file, top `ifs` |
| tb/ | self-checking testbench and the SRAM models for simulation |
| model/ | Python reference model |
| tests/ | model tests, generated bench cases and their generator, the four-state reset check, the internal rules (clock-gate closing, totals), the scan shift and idle-power checks, the bench runs at other sizes (`make bench-sizes`) |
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

## Open items

- Slack spread of the filter stages, 209.2 ps against 120 ps (release 1.0,
  above): left open after three attempts; the design is not signed off
  against this target.
- Hold at FF is +4.6 ps on an SRAM write-data pin. The swap and ECO stages
  leave 8 ps in their own session, and the sign-off reads about 3.5 ps less
  at the SRAM pins. Flat timing at the top can read a block's hold 4 to 6 ps
  worse than the block alone, so the chip should time these pins flat.
