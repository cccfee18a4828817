# Prestwick-IFS

Prestwick-IFS is the AV1 switchable interpolation filter search unit of a video
transcoding accelerator, hardened as one flat ASAP7 macro, `ifs`, at 1.125 GHz.
For each luma block (8x8 to 32x32) it forms all nine kernel-pair predictions
bit-exactly as the AV1 8-bit single-reference convolution does, measures each
against the source by SATD, adds the rate cost and returns the cheapest pair.
It holds two reference windows and two source superblocks in six 256x128 SRAMs
and its intermediate rows in three 128x64 register files.

<img src="runs/img/r07_final.png" width="480" alt="final layout, run r07">

The design has been through the whole flow once, from a clean synthesis to
GDS, and the sign-off command has run on it in both modes (run r07). Its
verdict is **SIGNOFF OPEN**: 25 checks pass, and items of rtl, drc, slack and
electrical fail. Each of them is listed in `signoff/pending` with its figure
and cause, so the design is **not signed off**. The RTL is frozen (see
below).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 889 ps, every mode and corner | -34.6 ps on the reset-gated `res_valid` output, every register path met | r07 sign-off |
| hold, every corner | 0 ps | -6.0 ps at FF on two scan inputs | r07 sign-off |
| 16x16 block, sustained | at most 600 cycles | 512 | bench `test=workload` |
| bit-exact with the AV1 convolution | every result | all ten bench runs pass on RTL, synthesized and final netlists | r07 sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 (survivors in doc/verification.rst) | r07 sign-off |
| coverage, lines and branches | 90% | 99.9% and 99.2% | r07 sign-off |
| vertical latency | at most 9 cycles | 9 (RTL assertion) | bench |
| outline | 1.6:1, 54% at floorplan | 266.98 x 166.86 um (44,548 um2), 54.3% | r07 |
| cells | about 50,000 placed, ceiling 100,000 | 86,642 in the final layout without taps, fillers and decaps, 84,868 at synthesis | r07 |
| SLVT share | at most 35% of cells | 20.5% | r07, `make check-final-floorplan` |
| 32 scan chains of at most 500 | | 28 to 296 flops, every chain shifts a pattern | r07, `make scan-shift` |
| clock-pin slew | 60 ps at typical, tree built to it at SS | register pins at most 41.5 ps at TT; 68 tree pins over at SS (worst 161.5 ps) | r07, `make checks` |
| port skew | the sign-off command's limit | passes | r07 sign-off |
| power at TT | | 78.0 mW (SRAM models: estimate) | r07 sign-off |
| IR drop | at most 3% | passes | r07 sign-off |
| idle power | at most 15% of full load | 9.1% (4.22 of 46.20 mW of standard cells at TT; 17.0% on the clock-tree database of r05, before the fill gate) | r07, `make idle-power` |
| slack spread, filter stages | within 120 ps | 264.9 ps | r07, `make checks` |
| datapath fanout | at most 32 | 272 registers over, worst 988 | r07, `make checks` |
| DRC | none beyond a stock block's | 357 M6.W.2 and 68 V7.M7.EN.1 in the grid's via stacks | r07 sign-off |
| LVS | | passes (metal traced to cell pins) | r07 sign-off |

Figures that rest on the SRAM and register-file models are estimates, because
those models have typical timing only. The die area that 54% utilization and
1.6:1 give is 44,548 um2.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface manual, design review |
| rtl/ | SystemVerilog, one module per file, top `ifs` |
| tb/ | self-checking testbench and the SRAM models for simulation |
| model/ | Python reference model |
| tests/ | model tests, generated bench cases and their generator, the four-state reset check, the scan shift and idle-power checks |
| flow/ | ORFS configuration, Tcl hooks per stage, constraints by mode, the layout checks (flow/checks) and views (flow/views) |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | table of runs, a record of each, and the sign-off figures (signoff.csv) |

## Tools

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, Python 3 with pytest, the ASAP7 platform of ORFS, and
KLayout's Python module (`$PYTHON_EXE`) for the layout picture (`flow/gds_image.py`).
Only SIGNOFF PASS from `signoff run signoff/ifs.toml` counts as signed off.

## Test command

    make ci

This runs the model tests, the four-state reset check (with its self-test on a
broken copy), `signoff run signoff/ifs.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement with its constraint, macro, supply,
floorplan and scan checks and their self-tests (`make ci-place`), and
`signoff run --early` on the placed database. `.ci/run` installs what it uses
and calls it.

## Sign-off and views

    make signoff
    make views

`make signoff` builds the layout from a clean checkout to GDS (about two hours
on 8 threads, most of it detailed routing), runs `signoff run
signoff/ifs.toml` in both modes, and then the project's own checks, each with
its self-test: the ECO's status, the floorplan and scan chains on the final
DEF, the four-state reset check, the scan shift through every chain, idle
against full-load power, clock-tree slew at every corner and mode, stage slack
spread and register fanout. Every step runs, and the target fails if one of
them failed. `make views` writes the GDS, LEF, Liberty at SS and FF (each in a
session of its own, with ideal input drivers), the scan netlist, SPEF and SDC
into `build/views/` and checks them.

The stages are `make synth`, `floorplan`, `pdn`, `scan`, `pins`, `place`,
`dplace`, `cts`, `grt`, `route`, `eco` and `final`. Each keeps its database under
`build/flow/vt4/` and is redone only when its inputs' content changes. `make
report` gives cell counts, placed timing and a picture, and `VERT_TAPS=2` or
`8` builds the other sizes.

## RTL freeze

The RTL is frozen as of the first full pass (run r07). A later RTL change needs
a reason from a report, a review or a failing test, written in its commit.

## Open items

- The sign-off fails on the items in `signoff/pending`. The setup miss and the
  slew misses are on the reset net that gates `res_valid`, and the hold misses
  are on two scan inputs. The ECO that should repair them stops inside
  OpenROAD's repair_timing (signal 11) on the routed database.
- The power grid's via stacks from M5 to M8 break M6.W.2 and V7.M7.EN.1.
- The rtl check's random runs differ from the RTL in cycle 0 only, on one
  merged register.
- Clock-tree slew, stage slack spread and datapath fanout miss their targets
  (see `signoff/pending`).
- The cell count is about 1.7 times the planned 50,000.
