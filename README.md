# Prestwick-IFS

Prestwick-IFS is the AV1 switchable interpolation filter search unit of a video
transcoding accelerator, hardened as one flat ASAP7 macro, `ifs`, at 1.125 GHz.
For each luma block (8x8 to 32x32) it forms all nine kernel-pair predictions
bit-exactly as the AV1 8-bit single-reference convolution does, measures each
against the source by SATD, adds the rate cost and returns the cheapest pair.
It holds two reference windows and two source superblocks in six 256x128 SRAMs
and its intermediate rows in three 128x64 register files.

<img src="runs/img/r09_final.png" width="800" alt="final layout of run r09, cells coloured by unit">

The design has been through the whole flow three times. In run r09, `make
signoff` built it from a clean checkout to GDS and ran the sign-off command in
both modes and the project's own checks. The command passes every check but
hold, which misses by 3.7 ps at FF on one input path (and by less on one
more endpoint), so its verdict is **SIGNOFF OPEN** with that item in
`signoff/pending`. The project's own checks miss clock-tree slew, stage slack
spread and datapath fanout, also listed there with their figures and causes.
The design is therefore **not signed off**. The RTL is frozen (see below).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 889 ps, every mode and corner | met at every corner and mode (+7.3 ps worst at SS in the swap stage) | r09 sign-off |
| hold, every corner | 0 ps | -3.7 ps at FF, -1.0 ps at TT, -0.3 ps at SS on the `src_fill_data[106]` input path; -0.9 ps on one more endpoint at FF | r09 sign-off |
| 16x16 block, sustained | at most 600 cycles | 512 | bench `test=workload` |
| bit-exact with the AV1 convolution | every result | all bench runs pass on RTL, synthesized and final netlists | r09 sign-off |
| netlist equal to the RTL | | passes; 171 of 27,911 compare points rest on 20,000 random cycles, not a proof | r09 sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 (survivors in doc/verification.rst) | r09 sign-off |
| coverage, lines and branches | 90% | 99.9% and 99.2% | r09 sign-off |
| vertical latency | at most 9 cycles | 9 (RTL assertion) | bench |
| outline | 1.6:1, 54% at floorplan | 266.54 x 166.59 um (44,404 um2), 54.4% | r09 |
| cells | about 50,000 placed, ceiling 100,000 | 85,983 in the final layout without taps, fillers and decaps, 84,115 at synthesis | r09 |
| SLVT share | at most 35% of cells | 25.2% | r09, `make check-final-floorplan` |
| 32 scan chains of at most 500 | | 28 to 294 flops, every chain shifts a pattern | r09, `make scan-shift` |
| clock-pin slew | 60 ps at typical, tree built to it at SS | met at TT (worst 59.0 ps) and FF; 3 root pins over at SS (worst 67.8 ps); register pins at most 31.9 ps | r09, `make checks` |
| port skew | the sign-off command's limit | 38.0 ps against 44.45 ps at SS, met at every corner | r09 sign-off |
| slew, capacitance, fanout | Liberty's limits | met | r09 sign-off |
| power at TT | | 78.5 mW, 46.1 mW of it in the SRAM models (estimate) | r09 sign-off |
| IR drop | at most 3% | 2.64% | r09 sign-off |
| idle power | at most 15% of full load | 9.6% (4.48 of 46.82 mW of standard cells at TT) | r09, `make idle-power` |
| slack spread, filter stages | within 120 ps | 281.7 ps | r09, `make checks` |
| datapath fanout | at most 32 | 278 registers over, worst 954 | r09, `make checks` |
| DRC | none beyond a stock block's | none | r09 sign-off |
| LVS | | passes (metal traced to cell pins) | r09 sign-off |

Figures that rest on the SRAM and register-file models are estimates, because
those models have typical timing only. The die area that 54% utilization and
1.6:1 give is 44,404 um2 (r08 and r09; 44,548 um2 in r07, from its own synthesis).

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

`make signoff` builds the layout from a clean checkout to GDS (most of the time
is the detailed route of the routed stage and the ECO's incremental detailed
route, each at about 33 GB, so nothing else large may run beside them), runs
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
- the vertical kernels of the sequencer selected as one-hot terms rather
  than through a case table, because the fanout check of run r10 found
  `u_sequencer/back_coef[52]` with 44 loads (the table had become a ROM that
  merged ten kept registers into one)

## Open items

- Hold misses by 3.7 ps at FF on the `src_fill_data[106]` input path, and by
  0.9 ps on one more endpoint. The swaps found no further cell there to slow.
  The wire stage can put a delay cell beside each endpoint (+4.2 and +5.6 ps
  in its session), but its incremental detailed route stopped on DRT-1231, so
  `WIRE_HOLD` is 0 until that route works.
- The ECO times the nets it creates without wire and reroutes every net, so
  its figures differ from the routed layout's (+13.9 ps setup in its session,
  -53.1 ps on the rerouted layout in run r09). The swap stage mends that with
  threshold swaps only.
- Clock-tree slew, stage slack spread and datapath fanout miss their targets
  (see `signoff/pending`). The RTL now has duplicated registers for the
  selects, valids and broadcast pixels. At synthesis no register is over 32
  loads (worst `u_decision/compare[18]`, 30), against 275 before, and the
  cell area is 2.5% larger (10,933 um2). No layout has been built from this
  RTL yet, so the r09 figures above still stand. The spread also needs stages
  of more even depth.
- The cell count is about 1.7 times the planned 50,000.
