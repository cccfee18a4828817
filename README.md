# Prestwick-IFS

Prestwick-IFS is the AV1 switchable interpolation filter search unit of a video
transcoding accelerator, hardened as one flat ASAP7 macro, `ifs`, at 1.125 GHz.
For each luma block (8x8 to 32x32) it forms all nine kernel-pair predictions
bit-exactly as the AV1 8-bit single-reference convolution does, measures each
against the source by SATD, adds the rate cost and returns the cheapest pair.
It holds two reference windows and two source superblocks in six 256x128 SRAMs
and its intermediate rows in three 128x64 register files.

<img src="runs/img/r04_place_vt4.png" width="360" alt="placed layout at VERT_TAPS 4">

The design is placed at full size on its floorplan. It has not been through
clock tree, routing or sign-off yet, so it is **not signed off**.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 889 ps; placed WNS -45 ps or better | placed WNS -4.5 ps, TNS -9.7 ps (ideal clocks) | runs/r04 |
| 16x16 block, sustained | at most 600 cycles | 512 | bench `test=workload` |
| bit-exact with the AV1 convolution | every result | all ten bench runs pass | bench |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 (survivors in doc/verification.rst) | `make signoff-bench` |
| coverage, lines and branches | 90% | 99.9% and 99.2% | `make signoff-bench` |
| vertical latency | at most 9 cycles | 9 (RTL assertion) | bench |
| outline | 1.6:1, 54% at floorplan | 266.5 x 166.6 um, 54.4% | runs/r04 |
| cells | about 50,000 placed, ceiling 100,000 | 81,227 placed (84,666 at synthesis) | runs/r04, r01 |
| SLVT share | at most 35% of cells | 21.3% after placement, before the tree | runs/r04 |
| 32 scan chains of at most 500 | | 32 chains, 28 to 289 flops | `make ci-place` |
| hold at FF, idle power, IR drop, slack spread, fanout, DRC, LVS | | open: not routed yet | |

Figures that rest on the SRAM and register-file models are estimates, because
those models have typical timing only.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface manual, design review |
| rtl/ | SystemVerilog, one module per file, top `ifs` |
| tb/ | self-checking testbench and the SRAM models for simulation |
| model/ | Python reference model |
| tests/ | model tests, generated bench cases and their generator, the four-state reset check |
| flow/ | ORFS configuration, Tcl hooks per stage, constraints by mode, own scripts |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each |

## Tools

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, Python 3 with pytest, and the ASAP7 platform of ORFS.
Only SIGNOFF PASS from `signoff run signoff/ifs.toml` counts as signed off.

## Test command

    make ci

This runs the model tests, the four-state reset check (with its self-test on a
broken copy), `signoff run signoff/ifs.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement with its constraint, macro, supply,
floorplan and scan checks (`make ci-place`), and `signoff run --early` on the
placed database. `.ci/run` installs what it uses and calls it.

Other targets: `make synth`, `make floorplan`, `make place` (each keeps its
database under `build/flow/vt4/` and is redone only when its inputs' content
changes), `make report` (cell counts, placed timing and a picture), and
`VERT_TAPS=2` or `8` for the other sizes.

## Open items

- Clock tree, routing, GDS, the hand-off views and a full sign-off run in both
  modes are not built yet, so no routed figure exists.
- The cell count is about 1.6 times the planned 50,000.
