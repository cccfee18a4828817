# Prestwick-IFS

Prestwick-IFS is the AV1 switchable interpolation filter search unit of a video
transcoding accelerator, hardened as one flat ASAP7 macro, `ifs`, at 1.125 GHz.
For each luma block (8x8 to 32x32) it forms all nine kernel-pair predictions
bit-exactly as the AV1 8-bit single-reference convolution does, measures each
against the source by SATD, adds the rate cost and returns the cheapest pair.
It holds two reference windows and two source superblocks in six 256x128 SRAMs
and its intermediate rows in three 128x64 register files.

<img src="runs/img/r10_final.png" width="800" alt="final layout of run r10, cells coloured by unit">

In run r10, `make signoff` built the design from a clean checkout to GDS, ran
the sign-off command in both modes and then the project's own checks. The
sign-off command gives **SIGNOFF PASS** at level ifs on the final layout,
with the die-area goal met (38,698 um2 against 38,800). The project's own
checks still miss clock-tree slew at SS (two leaf-buffer pins at 60.3 ps
against 60 ps), the slack spread of the filter stages (339.0 ps against 120
ps) and datapath fanout (one register with 44 loads against 32), listed in
`signoff/pending` with their causes. The design is therefore **not signed
off**. The RTL is frozen (see below).

## Targets and results

Every figure comes from run r10 on commit 8ca1755 (with the swap stage of
1581c57), unless the row names another.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 889 ps, every mode and corner | met at every corner and mode, +12.2 ps worst | r10 sign-off |
| hold, every corner | 0 ps | met at every corner and mode, +3.3 ps worst (FF, `u_fill/ref_wr_data[42]` into window 1's SRAM) | r10 sign-off |
| 16x16 block, sustained | at most 600 cycles | 512 | bench `test=workload` |
| bit-exact with the AV1 convolution | every result | all bench runs pass on RTL, synthesized and final netlists | r10 sign-off |
| netlist equal to the RTL | | passes; 183 of 32,909 compare points rest on 20,000 random cycles, not a proof | r10 sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 (survivors in doc/verification.rst) | r10 sign-off |
| coverage, lines and branches | 90% | 99.9% and 99.3% | r10 sign-off |
| vertical latency | at most 9 cycles | 9 (RTL assertion) | bench |
| outline | 1.6:1, 54% at floorplan, die at most 38,800 um2 | 248.832 x 155.52 um (38,698 um2), 55.15% at the floorplan | r10 |
| cells | about 86,000 placed (corrected plan), ceiling 100,000 | 87,949 in the final layout without taps, fillers and decaps, 85,020 at synthesis | r10 |
| SLVT share | at most 35% of cells | 19.9% | r10, `make check-final-floorplan` |
| 32 scan chains of at most 500 | | 28 to 337 flops, every chain shifts a pattern | r10, `make scan-shift` |
| clock-pin slew | 60 ps at typical, tree built to it at SS | met at TT (worst 53.7 ps) and FF (52.5 ps); 2 leaf-buffer pins over at SS (60.3 ps); register pins at most 40.3 ps | r10, `make checks` |
| port skew | the sign-off command's limit | 41.1 ps against 44.45 ps at SS | r10 sign-off |
| slew, capacitance, fanout | Liberty's limits | met | r10 sign-off |
| power at TT | | 80.9 mW, 45.9 mW of it in the SRAM models (estimate) | r10 sign-off |
| IR drop | at most 3% | 1.63% | r10 sign-off |
| idle power | at most 15% of full load | 11.5% (5.77 of 50.03 mW of standard cells at TT) | r10, `make idle-power` |
| slack spread, filter stages | within 120 ps | 339.0 ps | r10, `make checks` |
| datapath fanout | at most 32 | 1 register over (44 loads); 278 in r09 | r10, `make checks` |
| DRC | none beyond a stock block's | none | r10 sign-off |
| LVS | | passes (metal traced to cell pins) | r10 sign-off |

Figures that rest on the SRAM and register-file models are estimates, because
those models have typical timing only. The outline is fixed from the frozen
RTL's synthesized area (doc/spec.rst, Floorplan), so the duplicated registers
show as utilization above 54%. The plan's estimate of about 50,000 placed
cells was made before the units were sized; about 86,000 is the corrected
planned size, with the cells of each unit in doc/spec.rst (Sizes).

Inside `make signoff` the command's verdict was SIGNOFF FAIL on the record
alone, since `runs/signoff.csv` still held r09's figures; `signoff run
signoff/ifs.toml --record` on the same layout gave SIGNOFF PASS and wrote
them.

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

`make signoff` builds the layout from a clean checkout to GDS (about 1 h 35 min
on 8 threads in run r10, 56 minutes of it in detailed routing at 31 GB, so
nothing else large may run beside it; an ECO with new cells adds an
incremental detailed route of similar size), runs
`signoff run signoff/ifs.toml` in both modes, and then the project's own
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

## Open items

- Clock-tree slew at SS: two leaf-buffer inputs of the fill gate's tree at
  60.3 ps against 60 ps; TT and FF pass.
- Slack spread of the filter stages: 339.0 ps against 120 ps. The
  duplicated registers raised the engine residual stage from +14.6 to +149.7
  ps, and the engine read and accumulate stages (+74.1 and +54.0 ps) are now
  the tight ones, against +393.1 ps in the segment stage. Evening them needs
  logic moved between stages in the RTL.
- Datapath fanout: `u_sequencer/back_coef[52]` drives 44 loads, bits that
  synthesis merges into the kernel table's read port whatever the keep
  attribute says. The table has to be written so that synthesis keeps those
  bits apart.
- The sign-off port-skew reading stands 6 to 9 ps above the swap stage's own
  (41.1 against 32.4 ps in r10); the swap stage aims at 34 ps for that reason.
- The views of r10 were written and checked (`make views`, 0 failed) but not
  copied into `views/`, which waits for the release run.
