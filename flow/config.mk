FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = ifs
export DESIGN_NICKNAME = ifs
export PLATFORM = asap7

# design
RTL_DIR ?= $(PROJECT_DIR)/rtl
VERT_TAPS ?= 4
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export VERILOG_TOP_PARAMS = VERT_TAPS $(VERT_TAPS)
export SDC_FILE = $(FLOW_DIR)/constraints/ifs.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# libraries
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export GDS_ALLOW_EMPTY = fake.*
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889
# The canonical RTLIL keeps no source attributes with it, so that its
# content does not follow the checkout's path. That alone did not make the
# netlist repeatable: Yosys's heap layout follows the strings of its
# environment, and some of its passes order objects by address, so the
# Makefile runs synthesis through flow/synthesize.sh, in a folder at a fixed
# path under a fixed environment (doc/spec.rst, Flow: repeatable build).
export SYNTH_REPEATABLE_BUILD = 1

# floorplan
# Outline from the frozen RTL's synthesized area (doc/spec.rst, floorplan):
# 54% utilization of standard cells and macros, 1.6:1, 2.16 um margin. The
# targets stay here for flow/check_floorplan.py.
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT = 1.6
export DIE_AREA = 0 0 248.832 155.52
export CORE_AREA = 2.16 2.16 246.672 153.36
export SRAM_CHANNEL = 12
export MACRO_HALO = 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
# least M5 straps of each supply over a macro's M4 supply pins, checked after
# the grid is built (flow/macro_straps.tcl); run r16's kernel 0 register file
# had one of each, where the supply drop's worst point sat
export IFS_MACRO_STRAPS = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
export SCAN_CHAINS = 32
export SCAN_RING_CHAINS = 30 31
export SCAN_CHAIN_LIMIT = 500
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
# Run r13's first placement spread the engines and lanes 30 to 60% wider
# than run r12's at a target density of 0.62 (the tenth to ninetieth
# percentile of each unit's cells), and the lane tree, lane write, engine
# accumulate and residual stages lost 70 to 140 ps with ideal clocks. A
# higher target keeps each unit compact; the block is at 55% utilization.
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PLACE_FANOUT_LIMIT = 32

# cts
# The tree is built with ideal port budgets. The hook then reads the SDC again
# so that the budgets count from the built tree, and repairs timing itself.
# The tree of clk is built by flow/clock_tree.tcl in SLVT cells: BUFx12
# leaves over at most CLOCK_LEAF_PINS registers within CLOCK_LEAF_SPAN um,
# BUFx16f cells over leaves, BUFx24 drivers below each gate, a copy of a gate
# for each CLOCK_REGION_SPAN um region of its registers, and BUFx24 trunk
# levels from CLOCK_TRUNK_SPAN um up to one buffer, doubling the span and
# taking at most CLOCK_TRUNK_UPPER_PINS loads above the first, with a
# repeater halfway to a load beyond CLOCK_TRUNK_REACH um. The tree builder
# makes the tree of ring_clk alone.
export CLOCK_LEAF_PINS = 24
export CLOCK_LEAF_SPAN = 20
export CLOCK_MID_PINS = 8
export CLOCK_MID_SPAN = 30
export CLOCK_DRIVER_PINS = 6
export CLOCK_DRIVER_SPAN = 50
export CLOCK_REGION_SPAN = 80
export CLOCK_TRUNK_PINS = 4
export CLOCK_TRUNK_SPAN = 50
export CLOCK_TRUNK_UPPER_PINS = 3
export CLOCK_TRUNK_REACH = 55
# The register-file gates take a branch of their own (flow/clock_tree.tcl):
# a BUFx12 head beside the buffer of the top trunk level, on that level's
# input net, and a repeater halfway to each gate beyond the reach. On run
# r16's placement (trial t26g4) the read clocks came 210 to 228 ps at the
# tree stage where the first trunk level gave 278 to 305 ps, and the engine
# accumulate stage rose from +137.5 to about +181 ps in the estimate.
export CLOCK_TB_BRANCH = 4
export CLOCK_TB_BRANCH_CELL = BUFx12_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -distance_between_buffers 50 -buf_list BUFx12_ASAP7_75t_L -clk_nets ring_clk
# Clock nets with a load over CLOCK_SPLIT_LIMIT (ps at SS, estimated) get
# their loads grouped within CLOCK_SPLIT_EXTENT um (flow/clock_split.tcl), and
# the stage stops if any clock net is still over it.
# Each split buffer delays its registers against the mean clock arrival that
# the port budgets count from: in run r13 five of them in series put three
# scan-chain end registers 78.5 ps from the mean at sign-off, against 44.45 ps,
# so no register takes more than CLOCK_SPLIT_LEVELS of them below its gate, or
# below the root buffer if it is ungated.
export CLOCK_SPLIT_LIMIT = 50
export CLOCK_SPLIT_EXTENT = 30
export CLOCK_SPLIT_LEVELS = 2
# least setup slack at a clock gate's enable at SS at the end of the tree
# stage (flow/gate_enable.tcl), in ps
export CLOCK_GATE_ENABLE_MIN = 50
# Each register-file read-data bit drives three engines: in run r16 its wire
# to the farthest took 110.0 ps at SS at sign-off (33 loads, 39.7 fF), the
# low end of the stage spread. flow/rdata_buffer.tcl gives each engine's
# loads a buffer of this cell before the tree is built.
export RDATA_BUFFER_CELL = BUFx4f_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export IFS_SDC = $(SDC_FILE)
# Routed parasitics took 1 ps of setup from a run repaired with no setup
# margin (run r05). A hold margin of 20 ps took 7,947 buffers against 3,124 at
# 10 ps (run r07), so the last hold misses are left to the ECO stage.
export HOLD_SLACK_MARGIN = 10
# Extra hold margin at the stream and result inputs for the repairs before
# routing, read by flow/reload_sdc.tcl. It was 20 ps after an input path
# missed hold by 3.7 ps at FF after routing (run r09), when nothing mended
# hold after routing. The swap and ECO stages now leave 8 ps at every
# endpoint, and the 20 ps cost 617 of run r12's 2,921 hold buffers before
# routing, most of them on the stream inputs of the fill stage registers
# (runs/r13_final_vt4.rst, hold buffers).
export IFS_INPUT_HOLD_MARGIN = 0
export SETUP_SLACK_MARGIN = 10

# schedule
# The scan stitch (pins stage) and the tree stage read these.
# Clock offsets of filter-stage registers from the balance target, in ps at
# SS (flow/clock_schedule.tcl): STAGE:NAME:OFFSET, an earlier group below
# copies of its gates CLOCK_SCHEDULE_HOIST trunk levels higher. Two levels
# up, run r18's first tree stage stopped at the split (a copy's clock net at
# 52.0 ps with one load), so the copies hang one level up.
export CLOCK_SCHEDULE ?= m+3:pair_offset:40 m+5:digits:-70 n+10:res_row:45
export CLOCK_SCHEDULE_HOIST ?= 1
export CLOCK_SCHEDULE_MID ?= 1
export CLOCK_SCHEDULE_HEAD ?=
# cell of a later group's own leaves (empty: the shared leaf's cell)
export CLOCK_SCHEDULE_LEAF_CELL ?=
# The stream group (flow/schedule_groups.tcl): the capture registers of the
# stream inputs, offset by CLOCK_SCHEDULE_STREAM ps at SS from the balance
# target (empty: no group), below copies of their gates like an earlier group.
export CLOCK_SCHEDULE_STREAM ?=
export CLOCK_SCHEDULE_STREAM_PORTS = job_* ref_fill_* src_fill_*

# swap
# Threshold swaps on the routed database (flow/eco_swap.tcl), in ps. The
# port-skew target lies below the sign-off limit (44.45 ps at SS), by the
# 6 ps that sign-off read above the swap session in run r10 (46.1 against
# 40.1 ps on u_fill/ref_wr_data[17]).
# SWAP_HOLD_MARGIN is the hold that the swaps and the ECO's delay cells leave
# at every endpoint. The block is timed flat at the top, where the sign-off
# command's guide to closing (ASAP7 at 20,000 cells and more) found hold
# inside a block 4 to 6 ps worse than alone; run r11 signed off with +0.05 ps
# at FF after swaps and delay cells aimed at 3 ps, and 35 endpoints under 8 ps.
# A driver is made faster where a pin's slew passes SWAP_SLEW_FRACTION of
# SWAP_SLEW_LIMIT, the smallest of the Liberty limits at SS, TT and FF.
# SWAP_SETUP_MARGIN is the setup that the swaps leave at every endpoint. At
# 5 ps run r14 signed off with +6.0 ps, where release 1.0 (run r12) had
# +21.2 ps; the swap session read within 0.4 ps of sign-off in both runs.
export SWAP_SETUP_MARGIN = 25
export SWAP_HOLD_MARGIN = 8
export SWAP_PORT_SKEW = 34
export SWAP_SLEW_LIMIT = 320
export SWAP_SLEW_FRACTION = 0.95
# Filter-stage paths under the raise floor get faster cells, and data cells
# whose every path keeps the recovery threshold go slower for leakage. Both
# follow the top of the stage table (doc/spec.rst, Stage budget). A probe
# recovery at SWAP_RECOVERY_FLOOR, undone afterwards, finds how low the upper
# stages go; the floor is that top less SWAP_SPREAD_LIMIT (the specification's
# spread) plus SWAP_SPREAD_MARGIN, and the recovery runs SWAP_RECOVERY_GAP
# above the floor. The fixed floors of 245 and 255 ps before release 1.4 left
# the lane load stage at +380.4 ps after the recovery, all RVT, over a window
# that started at 245 ps (run r17).
export SWAP_SPREAD_LIMIT = 120
export SWAP_SPREAD_MARGIN = 10
export SWAP_RECOVERY_GAP = 10
export SWAP_RECOVERY_FLOOR = 255

# eco
# buffer for a slew miss that the swaps leave (flow/eco.tcl), and the setup
# margin kept by a delay cell for a hold miss: the net that it cuts is timed
# without its wire there, which took up to 4 ps of slew off the driver in a
# trial on r09's routed layout
export ECO_BUFFER = BUFx12f_ASAP7_75t_SL
export ECO_HOLD_SETUP_MARGIN = 30
export ECO_HOLD = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/reload_sdc.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# routed slews came out up to 7% over the Liberty limit of 320 ps (run r05)
export SLEW_MARGIN = 15
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1
