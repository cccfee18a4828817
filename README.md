# Prestwick-IFS

Prestwick-IFS is the AV1 switchable interpolation filter search unit of a video
transcoding accelerator, hardened as one flat ASAP7 macro, `ifs`, at 1.125 GHz.
For each luma block (8x8 to 32x32) it forms all nine kernel-pair predictions
bit-exactly as the AV1 8-bit single-reference convolution does, measures each
against the source by SATD, adds the rate cost and returns the cheapest pair.
It holds two reference windows and two source superblocks in six 256x128 SRAMs
and its intermediate rows in three 128x64 register files.

<img src="runs/img/r19_final.png" width="800" alt="final layout of run r19, cells coloured by unit">

Release 1.5 is run r19: `make signoff` built it in one uninterrupted pass
in a clean clone of commit da1387c at the default eight threads, and on its
final layout, with its views committed, `signoff run signoff/ifs.toml
--record` and then `signoff run --release` both give **SIGNOFF PASS** at
level ifs (29 and 30 checks), with the die-area goal met (38,698 um2
against 38,800). Every target of the specification is met, the slack
spread of the filter stages at 107.6 ps against 120 ps. The build is now
repeatable: a second clean clone of the same commit at another path gave
the same netlist and the same DEFs through global routing, and the files
that a rebuild should reproduce are listed below with their checksums.
Setup (+46.0 ps) and hold (+8.1 ps) are above release 1.0's margins.
Releases 1.4 (run r18), 1.3 (run r17), 1.2 (run r16), 1.1 (run r14) and
1.0 (run r12) stay listed.

## Targets and results

Every figure comes from run r19, built from commit da1387c, unless the row
names another.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 889 ps, every mode and corner | met at every corner and mode, +46.0 ps worst (`g_pair[6].u_engine/res_row[27]` to `g_pair[6].u_satd/transform[9]`) | r19 sign-off |
| hold, every corner | 0 ps | met at every corner and mode, +8.1 ps worst (FF, `scan_in[10]` to `g_pair[1].u_engine/lane_tree[3].accum_carry[8]`'s scan input, in both modes) | r19 sign-off |
| 16x16 block, sustained | at most 600 cycles | 512 | bench `test=workload` |
| bit-exact with the AV1 convolution | every result | all bench runs pass on RTL, synthesized and final netlists, the window-edge jobs of `test=edges` included | r19 sign-off |
| netlist equal to the RTL | | passes | r19 sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 (survivors in doc/verification.rst) | r19 sign-off |
| coverage, lines and branches | 90% | 99.8% and 99.2% | r19 sign-off |
| vertical latency | at most 9 cycles | 9 (RTL assertion) | bench |
| outline | 1.6:1, 54% at floorplan, die at most 38,800 um2 | 248.832 x 155.52 um (38,698 um2), 55.51% at the floorplan | r19 |
| cells | about 86,000 placed (corrected plan), ceiling 100,000 | 87,851 in the final layout without taps, fillers and decaps, 85,861 at synthesis | r19 |
| SLVT share | at most 35% of cells | 6.6% (17.2% in release 1.4, 14.4% in release 1.3) | r19, `make check-final-floorplan` |
| 32 scan chains of at most 500 | | 28 to 349 flops, every chain shifts a pattern | r19, `make scan-shift` |
| clock-pin slew | 60 ps at typical, tree built to it at SS | met at every corner and mode: 56.3 ps at SS (kernel 1's register-file read clock pin), 48.0 ps at TT, 44.0 ps at FF; register pins at most 30.6 ps at SS; the sign-off clock check reads 27.0 ps at TT | r19, `make checks` |
| port skew | the sign-off command's limit | 31.4 ps against 44.45 ps at SS (24.7 at TT, 20.6 at FF), at `u_fill/src_fill_error` (38.4 ps in release 1.4, 34.6 ps in release 1.3) | r19 sign-off |
| slew, capacitance, fanout | Liberty's limits | met | r19 sign-off |
| power at TT | | 83.1 mW (82.9 mW in release 1.4, 81.5 mW in release 1.3), 1.31 mW leakage, 11.8 mW in the clock tree's cells (1,393 cells; 11.5 mW in release 1.4 and 10.1 mW in release 1.3 by their records) in the clock tree's cells; the macros' share rests on their models (estimate) | r19 sign-off |
| IR drop | at most 3% | 1.92% (1.93% in releases 1.4 and 1.3; 1.61% in release 1.1) | r19 sign-off |
| idle power | at most 15% of full load | 12.7% (11.6% in releases 1.4 and 1.3) | r19, `make idle-power` |
| slack spread, filter stages | within 120 ps | met: 107.6 ps (n+2 engine accumulate +192.7 to m+3 read data +300.3 ps); 110.0 in r18, 189.3 in r17, 170.9 in r16, 133.5 in r14, 209.2 in r12 | r19, `make checks` |
| datapath fanout | at most 32 | met, worst register 30 loads | r19, `make checks` |
| DRC | none beyond a stock block's | none | r19 sign-off |
| LVS | | passes (metal traced to cell pins) | r19 sign-off |

Figures that rest on the SRAM and register-file models are estimates, because
those models have typical timing only. The outline is fixed from the frozen
RTL's synthesized area (doc/spec.rst, Floorplan), so the duplicated registers
show as utilization above 54%. The plan's estimate of about 50,000 placed
cells was made before the units were sized; about 86,000 is the corrected
planned size, with the cells of each unit in doc/spec.rst (Sizes).

## Hand-off and release

The views of run r19 are committed in `views/` (LEF, Liberty at SS and FF,
the SDC of each mode, described in doc/integration.rst), and the sign-off
command compares every rebuild with them (`[[rebuilt]]` in
signoff/ifs.toml). The models' clock-to-output and setup figures at the SRAM
and register-file paths rest on typical-only models and are estimates.

| release | run | build from | views | threads, time | sign-off | stage spread |
|---|---|---|---|---|---|---|
| 1.5 | r19 | commit da1387c | commit db0755c (record 996fc11) | 8 (the Makefile's default), 2 h 10 min to GDS in one pass, 2 h 51 min with views, sign-off and own checks | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 107.6 ps |
| 1.4 | r18 | commit 01b2875 | commit bb2bc5b (record 17a4908) | 8 (the Makefile's default), 1 h 47 min to GDS in one pass, 2 h 26 min with views, sign-off and own checks | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 110.0 ps |
| 1.3 | r17 | commit 5685b5c | commit 84f4d71 (record f021997) | 8 (the Makefile's default), 2 h 38 min to GDS in one pass, 3 h 37 min with views, sign-off and own checks | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 189.3 ps |
| 1.2 | r16 | commit e66dad6 | commit b22fd63 (record c3dde02) | 8 (the Makefile's default), 2 h 37 min to GDS in one pass, 3 h 40 min with views, sign-off and own checks | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 170.9 ps |
| 1.1 | r14 | commit bdf277c | commit e7e5d71 (record 19d4c35) | 8 (the Makefile's default), about 2 h 30 min to GDS counting each stage's last pass | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 133.5 ps |
| 1.0 | r12 | commit 13d8114 (flow of a211caa) | commit ca247cc | 8, 2 h 35 min | `--record` and `--release` SIGNOFF PASS (29 and 30 checks) | 209.2 ps |

**Release 1.5** is run r19. `make signoff` ran once, uninterrupted, in a
clean clone of commit da1387c at a path other than main's checkout, at the
Makefile's default of eight threads, and no stage script changed during the
run (runs/r19_final_vt4.rst). A second clean clone of the same commit at
another path ran `make grt` beside it, and the two gave the same netlist
and the same DEF after the pins, global placement, detailed placement, the
tree stage and global routing (`flow/trials/compare_builds.sh`). Inside
the make the sign-off run passed every check but `rebuilt`, which compared
with release 1.4's views (`record`, against release 1.4's figures, passed),
and every own check passed with its self-test.
With r19's views committed by `make handoff` (commit db0755c), `signoff run
--record` gave SIGNOFF PASS and wrote runs/signoff.csv, and `signoff run
--release` on the same layout gave SIGNOFF PASS, the lock compared in both.

Release 1.5 changes the flow and the layout, not the RTL. The build is
repeatable: synthesis runs in a folder at one fixed path under a fixed
environment (`flow/synthesize.sh`), every layout stage runs in a private
mount namespace that shows the tools the checkout's scratch folder at one
fixed path, under a fixed environment (`flow/orfs.sh`), and the sweep after
synthesis destroys nets in the order of their names, not of their
addresses (specification, Flow stages, Repeatable build). The scan chains
are stitched by clock gate and schedule group, latest group first, and
start and end at unscheduled registers; ungated port registers more than
30 ps after the mean clock arrival get leaves of their own higher up the
tree (`flow/port_clock.tcl`). Two release attempts before r19 were
stopped: r19a, whose twin parted from it at the floorplan through the
sweep's order, and r19b, whose tree stage left port registers up to
70.6 ps late; both are in runs/r19t_trials_vt4.rst. Two builds of commit
da1387c gave the same files through global routing; the stages after it
were built once, and a rebuild of the commit is to be compared with r19's
files:

| file of run r19 | MD5 |
|---|---|
| netlist after synthesis (`build/flow/vt4/synth.v`) | `20139d08f7d72d857af8ed6e8de360c0` |
| final netlist (`final.v`) | `609ddf06366da278792b2e265b6335d4` |
| routed DEF (`final.def`) | `06dc32eb391aada915ee7a7cc675a063` |
| GDS (`final.gds`), its dates zeroed by `flow/trials/gds_digest.py` | `4c7898fbab66cd6db99f05f7604d3c49` |

The GDS carries the time it was written, so its own MD5 differs in every
build (`dc2fa305227330857ad887d247059d75` for r19's).

**Release 1.4** is run r18. `make signoff` ran once, uninterrupted, in a
clean clone of commit 01b2875 at the Makefile's default of eight threads,
and no stage script changed during the run (runs/r18_final_vt4.rst). Inside
the make the sign-off run passed every check but `rebuilt`, which compared
with release 1.3's views (`record`, against release 1.3's figures, passed);
with r18's views committed by `make handoff` (commit bb2bc5b), `signoff run
--record` gave SIGNOFF PASS and wrote runs/signoff.csv, and `signoff run
--release` on the same layout gave SIGNOFF PASS, the lock compared in both.
`--record` ran in the clone brought to commit bb2bc5b and `--release` in it
brought to the record commit 17a4908; the commits between change only
documents, views and runs/signoff.csv. Every own check passed on r18's
layout, the stage-spread check included, and the tree stage's new
clock-gate enable check and its self-test (`make test-gate-enable`) ran
inside the make and passed. The make ended with failure on the sign-off run
alone (`rebuilt`, as expected before the views were committed).

Release 1.4 changes the layout only. Three groups of filter-stage registers
are clocked off the balance target (specification, Clock tree, Clock
schedule): the lane `digits` 46.6 ps early below copies of the front-end
gate clocked one trunk level higher, and `res_row` and `pair_offset` 41.5
and 46.7 ps late below leaves of their own. The swap stage sets its raise
floor 110 ps under the top of the stage table that a probe recovery finds
(214.4 ps in r18) instead of a fixed 245 ps; the ECO keeps every filter stage
at that floor when it adds a delay cell; the read-data buffers take the
placement's buffers on their nets; and the tree stage fails if any clock
gate's enable keeps less than 50 ps at SS. The trials behind the changes,
on main's placement and on the release clone's, are in
runs/r18t_trials_vt4.rst.

The netlist is synthesized with the platform's repeatable-build switch
(`SYNTH_REPEATABLE_BUILD`, set since commit 7ceb7ab), but it still
follows the checkout's path: main's checkout and the release clone gave
netlists that differ in 206 lines (the names of the buffers on the lane
adder's kept wires), while two builds at the clone's path were the same byte
for byte. Global placement at eight threads is not repeatable either: the
first release attempt (r18a) and r18, with the same netlist at the same
path, placed differently from the initial placement's first iteration on.
So release 1.4 rebuilds from commit 01b2875 at any path as a layout of the
same design, but its exact layout is not expected again; release 1.3's
netlist came without the switch and is rebuilt only at its clone's path.
Release 1.5 found the causes (Yosys and OpenROAD following the strings of
their paths and environment, and the sweep destroying nets in the order of
their addresses) and fixed them, below.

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
commit only in a CI self-test target and the synthesis switch (above), and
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

| figure | release 1.0 (run r12) | run r13 | release 1.1 (run r14) | release 1.2 (run r16) | release 1.3 (run r17) | release 1.4 (run r18) | release 1.5 (run r19) |
|---|---|---|---|---|---|---|---|
| slack spread, filter stages (SS) | 209.2 ps, m+7 +155.5 to m+1 +364.7 ps | 130.8 ps, n+10 +128.5 to m+1 +259.3 ps | 133.5 ps, m+3 read data +161.8 to m+5 lane load +295.3 ps | 170.9 ps, n+2 engine accumulate +190.5 to m+5 lane load +361.4 ps | 189.3 ps, n+10 engine residual +191.1 to m+5 lane load +380.4 ps | 110.0 ps, n+2 engine accumulate +214.4 to m+5 lane load +324.4 ps | 107.6 ps, n+2 engine accumulate +192.7 to m+3 read data +300.3 ps |
| setup, worst at SS | +21.2 ps | +10.3 ps | +6.0 ps | +45.3 ps | +34.9 ps | +41.5 ps | +46.0 ps |
| hold, worst at FF | +4.6 ps | +7.4 ps | +2.1 ps | +8.0 ps | +7.9 ps | +8.0 ps | +8.1 ps |
| port skew at SS (limit 44.45 ps) | 35.4 ps | 78.5 ps | 40.0 ps | 28.9 ps | 34.6 ps | 38.4 ps | 31.4 ps |
| sign-off | SIGNOFF PASS, `--release` PASS | SIGNOFF FAIL (port skew, views, record) | SIGNOFF PASS (29 and 30 checks) | SIGNOFF PASS (29 and 30 checks) | SIGNOFF PASS (29 and 30 checks) | SIGNOFF PASS (29 and 30 checks) | SIGNOFF PASS (29 and 30 checks) |
| mutants caught | 28 of 30, 15 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 (the same draw as r13) | 27 of 30, 16 of 20 (the same seven survivors) | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 |
| coverage, lines and branches | 99.8%, 99.2% | 99.8%, 99.2% | 99.8%, 99.2% | 99.8%, 99.2% |99.8%, 99.2% | 99.8%, 99.2% | 99.8%, 99.2% |
| cells, final and at synthesis | 87,742 and 84,836 | 86,935 and 85,300 | 87,212 and 85,573 | 86,348 and 85,861 | 86,928 and 85,861 | 88,237 and 85,861 | 87,851 and 85,861 |
| hold buffers at the tree stage | 2,921 | 2,316 cells (1,351 insertions) | 1,971 | 1,507 (888 on stream inputs) | 1,354 (717 on stream inputs) | 2,606 (1,529 on stream inputs) | 2,149 (1,316 on stream inputs, 730 on scan inputs) |
| SLVT share | 17.4% | 12.6% | 11.2% | 15.5% | 14.4% | 17.2% | 6.6% |
| power at TT (SRAM share an estimate) | 80.7 mW, leakage 1.38 mW | 80.0 mW, leakage 1.33 mW | 80.4 mW, leakage 1.32 mW | 81.3 mW, leakage 1.40 mW, clock tree cells 10.0 mW | 81.5 mW, leakage 1.39 mW, clock tree cells 10.1 mW | 82.9 mW, leakage 1.34 mW, clock tree cells 11.5 mW | 83.1 mW, leakage 1.31 mW, clock tree cells 11.8 mW |
| IR drop | 1.63% | 1.61% | 1.61% | 2.52% | 1.93% | 1.93% | 1.92% |
| idle power | 11.3% | 11.0% | 10.8% | 11.2% | 11.6% | 11.6% | 12.7% |
| clock-pin slew, worst at SS | 56.9 ps | 68.2 ps | **67.7 ps** at SS, one tree-buffer input | 54.0 ps | 57.2 ps | 55.3 ps | 56.3 ps |
| datapath fanout, worst register | 31 | 45 | 29 | 30 | 30 | 30 | 30 |
| window-edge jobs (`X + N + 3` = 79) | error 3 (erratum) | error 3 | results as the model | results as the model | results as the model | results as the model | results as the model |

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
| views/ | hand-off views of run r19 (release 1.5), written by `make views` and copied by `make handoff` |
| runs/ | table of runs, a record of each, and the sign-off figures (signoff.csv) |

## Tools

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, Python 3 with pytest, the ASAP7 platform of ORFS, and
KLayout's Python module (`$PYTHON_EXE`) with NumPy for the layout pictures
(`flow/layout_picture.py`).
Only SIGNOFF PASS from `signoff run signoff/ifs.toml` counts as signed off.

The layout stages run the tools in a private mount namespace (`unshare`
and `mount` from util-linux, as root), so that they see the build's scratch
folder at one fixed path, `/var/tmp/prestwick-ifs-flow`, under a fixed
environment; synthesis runs in `/tmp/prestwick-ifs-synth` under a lock
(`flock`). Each checkout keeps ORFS's work folder in
`/var/tmp/prestwick-ifs-` and a hash of its path. Without the right to
create a mount namespace the flow stops. The specification (Flow stages,
Repeatable build) says why.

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
threads by default (in run r19: 10 minutes to detailed placement, 11 for
the tree stage, 7 for global routing, 38 in detailed routing at about 30 GB,
so nothing else large may run beside it, 17 in the swap stage and 46 in the
ECO stage's two passes, mostly their incremental detailed routes), writes and
checks the views, runs `signoff run signoff/ifs.toml` in both modes, which
also compares the views with the committed ones, and then the project's own
checks, each with its self-test: the tree stage's clock-gate enable check
(`make test-gate-enable`), the floorplan and scan chains on the final DEF,
the four-state reset check, the internal rules, the scan shift through every chain, idle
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
(run r19, release 1.5); no target of the specification is missed.

- Goals of release 1.5 missed in two trials each (runs/r19t_trials_vt4.rst):
  hold buffers on the stream inputs 1,316 at r19's tree stage (release 1.4:
  1,529; goal 153), since the capture registers would need their clock some
  85 ps at SS before the input delays' reference, beyond the port-skew
  window, and a trunk level earlier left the fill gate's enable under its
  50 ps check; on scan inputs 730 (release 1.4: 990; goal 247), most on hops
  between leaves of one branch, against the repair's 10 ps margin, where a
  restitch after the tree reached 463 but cost the residual stage 134 ps;
  the clock tree's cells 11.8 mW of 83.1 mW (release 1.4: 11.5 of
  82.9 mW; goal release 1.3's 10.1 of 81.5 mW), where later leaves in
  BUFx4f saved 0.63 mW in a trial table but came after the release's
  config.
- Figures worse than release 1.3 or 1.4 with their limits met: register
  clock pins at most 30.6 ps at SS (release 1.3: 28.6 ps), hold buffers at
  the tree stage 2,149 (release 1.3: 1,354), idle power 12.7% (release 1.4:
  11.6%), IR drop 1.92% (release 1.1: 1.61%), not analysed beyond the run
  record.
- The schedule's earlier group got 46.7 ps of its planned 70 ps, and what a
  trunk level gives depends on the placement (design review Y8).
- Every exported variable of flow/config.mk is part of the layout stages'
  environment, so changing or adding one moves the placement even where no
  stage reads it: a trial predicts its release only at the release's own
  config (design review Z8).
- r19's tree stage predicted a spread of 126.1 ps by the plan's rule, over
  the 110 ps at which it routes; it was routed on the reading that counts
  the residual stage as raisable, and signed off at 107.6 ps. The rule is
  not yet corrected in the specification.

Other open items:

- Hold at FF is +8.1 ps in release 1.5. Flat timing at the top can read a
  block's hold 4 to 6 ps worse than the block alone, so the chip should
  time the macro pins flat.
- Bench runs at `VERT_TAPS` 2 and 8 beyond the workload (`test=reuse` at
  both, `test=backpressure` at 8) fail their schedule or fill expectations
  in the same way on release 1.0's RTL (doc/design_review.rst, V9); the
  product size is `VERT_TAPS` 4.

