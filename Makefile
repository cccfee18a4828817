SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

VERT_TAPS ?= 4
NUM_CORES ?= 8
RTL_DIR ?= $(CURDIR)/rtl
FLOW_HOME ?= /opt/orfs/flow

VARIANT ?= vt$(VERT_TAPS)
variant := $(VARIANT)
build := $(CURDIR)/build/flow/$(variant)
# ORFS's work folder and the mirror of flow/ and the RTL that its tools read
# (flow/orfs.sh): a folder whose name has one length at every checkout
scratch := /var/tmp/prestwick-ifs-$(shell printf '%s' '$(CURDIR)' | sha1sum | cut -c1-16)
orfs_work := $(scratch)/orfs
results := $(orfs_work)/results/asap7/ifs/$(variant)
logs := $(orfs_work)/logs/asap7/ifs/$(variant)
reports := $(orfs_work)/reports/asap7/ifs/$(variant)

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 has no scan twin.
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# the path at which the tools see the scratch folder (flow/orfs.sh)
orfs_fixed := /var/tmp/prestwick-ifs-flow
orfs := bash $(CURDIR)/flow/orfs.sh $(scratch) $(orfs_fixed) $(CURDIR) $(RTL_DIR) \
	FLOW_VARIANT=$(variant) VERT_TAPS=$(VERT_TAPS) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(dont_use)'
orfs_flow := $(orfs_fixed)/flow
$(shell mkdir -p $(results) $(logs) $(reports))
# $(call openroad_script,script[,make variables])
openroad_script = $(orfs) $(2) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(orfs_flow)/$(1).tcl

# signoff/ifs.toml reads this variant as build/flow/ifs
signoff_variant := vt4

stamp := python3 $(CURDIR)/flow/stamp.py
config := $(CURDIR)/flow/config.mk
settings := --text "VERT_TAPS=$(VERT_TAPS)" --text "DONT_USE=$(dont_use)" --text "RTL_DIR=$(RTL_DIR)"
rtl := $(sort $(wildcard $(RTL_DIR)/*.sv))
constraints := $(sort $(wildcard $(CURDIR)/flow/constraints/*.sdc))

.PHONY: all netlist synth floorplan pdn scan pins place dplace cts grt route swap eco final ci-place check-floorplan report test-macro-straps \
	test-gate-enable test-check-floorplan clean-flow

all: final

# synthesis
netlist_inputs := $(rtl) $(settings) --config $(config):design,libraries,synthesis
synth_inputs := $(build)/netlist.stamp $(constraints) $(CURDIR)/flow/layer_rc.tcl \
	$(CURDIR)/flow/sweep.tcl --config $(config):design,libraries

netlist:
	@mkdir -p $(build)
	@if [ "$(variant)" = "$(signoff_variant)" ]; then ln -sfn $(variant) $(CURDIR)/build/flow/ifs; fi
	@$(stamp) check $(build)/netlist.stamp $(netlist_inputs) --output $(build)/synth.v \
	&& echo "netlist: inputs unchanged" || { \
	  rm -f $(build)/netlist.stamp && \
	  $(stamp) write $(build)/netlist.pending $(netlist_inputs) && \
	  bash $(CURDIR)/flow/synthesize.sh $(RTL_DIR) $(CURDIR)/flow $(build)/synthesis $(VERT_TAPS) '$(dont_use)' && \
	  mkdir -p $(results) $(logs) $(reports) && \
	  cp $(build)/synthesis/1_1_yosys_canonicalize.rtlil $(build)/synthesis/1_2_yosys.v $(results)/ && \
	  cp $(build)/synthesis/1_1_yosys_canonicalize.log $(build)/synthesis/1_2_yosys.log $(logs)/ && \
	  cp $(build)/synthesis/synth_stat.txt $(build)/synthesis/synth_check.txt $(reports)/ && \
	  cp $(build)/synthesis/1_2_yosys.v $(build)/synth.v && \
	  cp $(build)/synthesis/synth_stat.txt $(build)/synth_stat.txt && \
	  mv $(build)/netlist.pending $(build)/netlist.stamp; }

synth: netlist
	@$(stamp) check $(build)/synth.stamp $(synth_inputs) --output $(build)/synth.odb \
	&& echo "synth: inputs unchanged" || { \
	  rm -f $(build)/synth.stamp && \
	  $(stamp) write $(build)/synth.pending $(synth_inputs) && \
	  cp $(build)/synth.v $(results)/1_2_yosys.v && \
	  echo 'source $(orfs_flow)/constraints/ifs.sdc' > $(results)/1_2_yosys.sdc && \
	  $(orfs) do-1_synth && \
	  $(call openroad_script,sweep) && \
	  cp $(results)/1_synth.odb $(build)/synth.odb && \
	  cp $(results)/1_synth.sdc $(build)/synth.sdc && \
	  mv $(build)/synth.pending $(build)/synth.stamp; }

# floorplan: outline, macros, keep-outs and taps
floorplan_inputs := $(build)/synth.stamp \
	$(CURDIR)/flow/floorplan.tcl --config $(config):design,libraries,floorplan

floorplan: synth
	@$(stamp) check $(build)/floorplan.stamp $(floorplan_inputs) --output $(build)/floorplan.odb \
	&& echo "floorplan: inputs unchanged" || { \
	  rm -f $(build)/floorplan.stamp && \
	  $(stamp) write $(build)/floorplan.pending $(floorplan_inputs) && \
	  cp $(build)/synth.odb $(results)/1_synth.odb && \
	  cp $(build)/synth.sdc $(results)/1_synth.sdc && \
	  $(orfs) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell && \
	  cp $(results)/2_3_floorplan_tapcell.odb $(build)/floorplan.odb && \
	  cp $(results)/2_1_floorplan.sdc $(build)/floorplan.sdc && \
	  mv $(build)/floorplan.pending $(build)/floorplan.stamp; }

# power grid
pdn_inputs := $(build)/floorplan.stamp $(CURDIR)/flow/pdn.tcl $(CURDIR)/flow/macro_straps.tcl \
	--config $(config):design,libraries,floorplan

pdn: floorplan
	@$(stamp) check $(build)/pdn.stamp $(pdn_inputs) --output $(build)/pdn.odb \
	&& echo "pdn: inputs unchanged" || { \
	  rm -f $(build)/pdn.stamp && \
	  $(stamp) write $(build)/pdn.pending $(pdn_inputs) && \
	  cp $(build)/floorplan.odb $(results)/2_3_floorplan_tapcell.odb && \
	  cp $(build)/floorplan.sdc $(results)/2_1_floorplan.sdc && \
	  $(orfs) do-2_4_floorplan_pdn && \
	  $(call openroad_script,macro_straps) && \
	  cp $(results)/2_4_floorplan_pdn.odb $(build)/pdn.odb && \
	  mv $(build)/pdn.pending $(build)/pdn.stamp; }

# scan flops in place of the plain ones
scan_inputs := $(build)/pdn.stamp $(CURDIR)/flow/scan_swap.tcl \
	--config $(config):design,libraries,scan

scan: pdn
	@$(stamp) check $(build)/scan.stamp $(scan_inputs) --output $(build)/scan.odb \
	&& echo "scan: inputs unchanged" || { \
	  rm -f $(build)/scan.stamp && \
	  $(stamp) write $(build)/scan.pending $(scan_inputs) && \
	  cp $(build)/pdn.odb $(results)/2_4_floorplan_pdn.odb && \
	  cp $(build)/floorplan.sdc $(results)/2_1_floorplan.sdc && \
	  $(call openroad_script,scan_swap) && \
	  $(orfs) do-2_floorplan.sdc && \
	  cp $(results)/2_floorplan.odb $(build)/scan.odb && \
	  mv $(build)/scan.pending $(build)/scan.stamp; }

# chains stitched from a first placement, then pins
pins_inputs := $(build)/scan.stamp $(CURDIR)/flow/scan_stitch.tcl $(CURDIR)/flow/pins.tcl \
	$(CURDIR)/flow/schedule_groups.tcl $(CURDIR)/flow/checks/stages.tcl \
	--config $(config):design,libraries,scan,placement,schedule

pins: scan
	@$(stamp) check $(build)/pins.stamp $(pins_inputs) --output $(build)/pins.odb \
	&& echo "pins: inputs unchanged" || { \
	  rm -f $(build)/pins.stamp && \
	  $(stamp) write $(build)/pins.pending $(pins_inputs) && \
	  cp $(build)/scan.odb $(results)/2_floorplan.odb && \
	  cp $(build)/floorplan.sdc $(results)/2_floorplan.sdc && \
	  $(orfs) do-3_1_place_gp_skip_io do-3_2_place_iop && \
	  cp $(results)/3_2_place_iop.odb $(build)/pins.odb && \
	  mv $(build)/pins.pending $(build)/pins.stamp; }

# global placement
place_inputs := $(build)/pins.stamp $(CURDIR)/flow/global_place.tcl \
	--config $(config):design,libraries,placement

place: pins
	@$(stamp) check $(build)/place.stamp $(place_inputs) --output $(build)/place.odb \
	&& echo "place: inputs unchanged" || { \
	  rm -f $(build)/place.stamp && \
	  $(stamp) write $(build)/place.pending $(place_inputs) && \
	  cp $(build)/pins.odb $(results)/3_2_place_iop.odb && \
	  $(orfs) do-3_3_place_gp && \
	  cp $(results)/3_3_place_gp.odb $(build)/place.odb && \
	  mv $(build)/place.pending $(build)/place.stamp; }

# repair and detailed placement
dplace_inputs := $(build)/place.stamp --config $(config):design,libraries,placement

dplace: place
	@$(stamp) check $(build)/dplace.stamp $(dplace_inputs) --output $(build)/dplace.odb \
	&& echo "dplace: inputs unchanged" || { \
	  rm -f $(build)/dplace.stamp && \
	  $(stamp) write $(build)/dplace.pending $(dplace_inputs) && \
	  cp $(build)/place.odb $(results)/3_3_place_gp.odb && \
	  cp $(build)/floorplan.sdc $(results)/2_floorplan.sdc && \
	  $(orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  cp $(results)/3_place.odb $(build)/dplace.odb && \
	  cp $(results)/3_place.sdc $(build)/dplace.sdc && \
	  mv $(build)/dplace.pending $(build)/dplace.stamp; }

# clock tree, then timing repair against the built tree
cts_inputs := $(build)/dplace.stamp $(constraints) $(CURDIR)/flow/cts_pre.tcl \
	$(CURDIR)/flow/cts_post.tcl $(CURDIR)/flow/clock_split.tcl $(CURDIR)/flow/clock_balance.tcl \
	$(CURDIR)/flow/clock_macros.tcl $(CURDIR)/flow/clock_tree.tcl $(CURDIR)/flow/reload_sdc.tcl \
	$(CURDIR)/flow/rdata_buffer.tcl $(CURDIR)/flow/gate_enable.tcl $(CURDIR)/flow/clock_schedule.tcl \
	$(CURDIR)/flow/checks/stages.tcl $(CURDIR)/flow/schedule_groups.tcl $(CURDIR)/flow/port_clock.tcl \
	--config $(config):design,libraries,cts,schedule

cts: dplace
	@$(stamp) check $(build)/cts.stamp $(cts_inputs) --output $(build)/cts.odb \
	&& echo "cts: inputs unchanged" || { \
	  rm -f $(build)/cts.stamp && \
	  $(stamp) write $(build)/cts.pending $(cts_inputs) && \
	  cp $(build)/dplace.odb $(results)/3_place.odb && \
	  cp $(build)/dplace.sdc $(results)/3_place.sdc && \
	  $(orfs) do-4_1_cts do-4_cts && \
	  cp $(results)/4_cts.odb $(build)/cts.odb && \
	  cp $(results)/4_cts.sdc $(build)/cts.sdc && \
	  cp $(logs)/4_1_cts.log $(build)/cts.log && \
	  mv $(build)/cts.pending $(build)/cts.stamp; }

# global routing with repair and antenna diodes
grt_inputs := $(build)/cts.stamp --config $(config):design,libraries,cts,routing

grt: cts
	@$(stamp) check $(build)/grt.stamp $(grt_inputs) --output $(build)/grt.odb \
	&& echo "grt: inputs unchanged" || { \
	  rm -f $(build)/grt.stamp && \
	  $(stamp) write $(build)/grt.pending $(grt_inputs) && \
	  cp $(build)/cts.odb $(results)/4_cts.odb && \
	  cp $(build)/cts.sdc $(results)/4_cts.sdc && \
	  $(orfs) do-5_1_grt && \
	  cp $(results)/5_1_grt.odb $(build)/grt.odb && \
	  cp $(results)/5_1_grt.sdc $(build)/grt.sdc && \
	  cp $(results)/route.guide $(build)/route.guide && \
	  mv $(build)/grt.pending $(build)/grt.stamp; }

# detailed routing
route_inputs := $(build)/grt.stamp --config $(config):design,libraries,routing

route: grt
	@$(stamp) check $(build)/route.stamp $(route_inputs) --output $(build)/route.odb \
	&& echo "route: inputs unchanged" || { \
	  rm -f $(build)/route.stamp && \
	  $(stamp) write $(build)/route.pending $(route_inputs) && \
	  cp $(build)/grt.odb $(results)/5_1_grt.odb && \
	  cp $(build)/grt.sdc $(results)/5_1_grt.sdc && \
	  cp $(build)/route.guide $(results)/route.guide && \
	  $(orfs) do-5_2_route && \
	  cp $(results)/5_2_route.odb $(build)/route.odb && \
	  mv $(build)/route.pending $(build)/route.stamp; }

# threshold swaps on the routed database, against its own extraction
swap_inputs := $(build)/route.stamp $(CURDIR)/flow/eco_extract.tcl $(CURDIR)/flow/eco_swap.tcl \
	$(CURDIR)/flow/reload_sdc.tcl $(CURDIR)/flow/checks/stages.tcl \
	$(constraints) --config $(config):design,libraries,swap

swap: route
	@$(stamp) check $(build)/swap.stamp $(swap_inputs) --output $(build)/swap.odb \
	&& echo "swap: inputs unchanged" || { \
	  rm -f $(build)/swap.stamp && \
	  $(stamp) write $(build)/swap.pending $(swap_inputs) && \
	  cp $(build)/route.odb $(results)/5_2_swap_in.odb && \
	  cp $(build)/grt.sdc $(results)/5_1_grt.sdc && \
	  $(call openroad_script,eco_extract) && \
	  $(call openroad_script,eco_swap) && \
	  cp $(results)/5_2_swap.odb $(build)/swap.odb && \
	  mv $(build)/swap.pending $(build)/swap.stamp; }

# misses that the swaps leave: new cells, and only their nets routed again.
# Where the first pass's own extraction of its routed result still finds hold
# under the margin, a second pass mends those endpoints from that result: in
# run r15t the routed hold at a register file's mask pins read -2.8 ps at FF,
# as sign-off did, where the first pass had read +20 to +26 ps before routing.
eco_inputs := $(build)/swap.stamp $(CURDIR)/flow/eco.tcl $(CURDIR)/flow/reload_sdc.tcl \
	$(CURDIR)/flow/stage_table.tcl $(CURDIR)/flow/checks/stages.tcl \
	$(constraints) --config $(config):design,libraries,swap,eco

eco: swap
	@$(stamp) check $(build)/eco.stamp $(eco_inputs) --output $(build)/eco.odb \
	&& echo "eco: inputs unchanged" || { \
	  rm -f $(build)/eco.stamp && \
	  $(stamp) write $(build)/eco.pending $(eco_inputs) && \
	  cp $(build)/swap.odb $(results)/5_2_eco_in.odb && \
	  cp $(build)/grt.sdc $(results)/5_1_grt.sdc && \
	  rm -f $(build)/eco.failed $(results)/eco_blocked_nets.txt $(results)/5_2_eco.odb && \
	  { $(call openroad_script,eco) || \
	    { test -s $(results)/eco_blocked_nets.txt && \
	      $(call openroad_script,eco,ECO_BLOCKED_NETS="$$(cat $(results)/eco_blocked_nets.txt)"); } || \
	    { test -s $(results)/eco_blocked_nets.txt && \
	      $(call openroad_script,eco,ECO_BLOCKED_NETS="$$(cat $(results)/eco_blocked_nets.txt)"); } || true; } && \
	  { ! grep -q '^eco: routed, [1-9][0-9]* hold endpoints under' $(logs)/eco.log || \
	    { test -s $(results)/5_2_eco.odb && cp $(results)/5_2_eco.odb $(results)/5_2_eco_pass1.odb && \
	      { $(orfs) ECO_INPUT=5_2_eco_pass1.odb ECO_SPEF=5_2_eco.spef run RUN_LOG_NAME_STEM=eco_pass2 \
	          RUN_SCRIPT=$(orfs_flow)/eco.tcl || \
	        { echo "eco: the second pass stopped, so the first pass's result goes on" && \
	          cp $(results)/5_2_eco_pass1.odb $(results)/5_2_eco.odb; }; }; }; } && \
	  { test -s $(results)/5_2_eco.odb && cp $(results)/5_2_eco.odb $(build)/eco.odb || { \
	    echo "eco: the ECO stopped, so the swapped database goes on unrepaired" | tee $(build)/eco.failed && \
	    cp $(build)/swap.odb $(build)/eco.odb; }; } && \
	  mv $(build)/eco.pending $(build)/eco.stamp; }

# make signoff fails while the ECO cannot finish
eco-status:
	@if [ -f $(build)/eco.failed ]; then cat $(build)/eco.failed; exit 1; fi
	@echo "eco: repaired or nothing to repair"

# filler cells, final report, parasitics and GDS. The final report reads the
# SDC that the flow wrote at global routing, whose port budgets already count
# from the tree, and then the extracted SPEF.
final_inputs := $(build)/eco.stamp --config $(config):design,libraries

final: eco
	@$(stamp) check $(build)/final.stamp $(final_inputs) --output $(build)/final.gds \
	&& echo "final: inputs unchanged" || { \
	  rm -f $(build)/final.stamp && \
	  $(stamp) write $(build)/final.pending $(final_inputs) && \
	  cp $(build)/eco.odb $(results)/5_2_route.odb && \
	  cp $(build)/grt.sdc $(results)/5_1_grt.sdc && \
	  $(orfs) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	    do-6_final.sdc do-6_report do-gds && \
	  for kind in odb gds v sdc spef def; do cp $(results)/6_final.$$kind $(build)/final.$$kind; done && \
	  mv $(build)/final.pending $(build)/final.stamp && \
	  $(call layout_picture,$(build)/final.odb,$(build)/final,$(picture_title) final); }

clean-flow:
	rm -rf $(build) $(orfs_work)/*/asap7/ifs/$(variant)

# continuous integration through global placement
lef_dir := $(FLOW_HOME)/platforms/asap7/lef
lefs := $(foreach flavor,L R SL,--lef $(lef_dir)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	--lef $(lef_dir)/fakeram_256x128.lef --lef $(lef_dir)/fakeregfile_128x64.lef

# Reads the SDC in one mode, fails on check_setup or a warning while reading.
ci_mode = $(orfs) CHECK_MODE=$(1) CHECK_DB=$(build)/place.odb CHECK_DEF=$(build)/place.def \
	run RUN_SCRIPT=$(orfs_flow)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$(1) && \
	awk '/^ci: constraints begin/ {on = 1} /^ci: constraints end/ {on = 0} \
	  on && /WARNING|ERROR/' $(logs)/ci_$(1).log > $(build)/ci_$(1).warnings && \
	{ test ! -s $(build)/ci_$(1).warnings || { cat $(build)/ci_$(1).warnings; false; }; }

write_def = $(orfs) ODB_FILE=$(1) DEF_FILE=$(2) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	RUN_LOG_NAME_STEM=write_def

ci-place: place
	$(orfs) CHECK_MODE=grid CHECK_DB=$(build)/pdn.odb run RUN_SCRIPT=$(orfs_flow)/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_grid
	$(call ci_mode,flow)
	$(call ci_mode,func)
	$(call ci_mode,shift)
	$(call write_def,$(build)/floorplan.odb,$(build)/floorplan.def)
	$(MAKE) --no-print-directory check-floorplan test-check-floorplan test-macro-straps

# the strap check must reject the built grid when asked for three straps a
# supply: every register file has two (flow/pdn.tcl)
test-macro-straps:
	@mkdir -p $(build)
	@if $(orfs) MACRO_STRAPS_DB=$(build)/pdn.odb IFS_MACRO_STRAPS=3 run RUN_SCRIPT=$(orfs_flow)/macro_straps.tcl \
	    RUN_LOG_NAME_STEM=test_macro_straps > $(build)/test-macro-straps.log 2>&1; then \
	  echo "macro_straps.tcl passed a grid with two straps a supply against three"; exit 1; fi
	@grep "FLW-0951" $(build)/test-macro-straps.log
	@grep -c "regfile at x .*: 2 VDD and 2 VSS" $(build)/test-macro-straps.log | grep -qx 3 || \
	  { echo "test-macro-straps: the register files were not read with two straps each"; exit 1; }

# The enable check must reject the built tree when asked for 5000 ps at every
# gate. It must have read the RTL's 16 gates, 9 of them beside a macro, and
# every copy of a register group's gate.
GATE_ENABLE_DB ?= $(build)/cts.odb
GATE_ENABLE_SDC ?= $(GATE_ENABLE_DB:.odb=.sdc)
gate_enable_log := $(build)/test-gate-enable.log
gate_line := ^gate_enable: [^ ]* ICG[^ ]* clock .* enable -\?[0-9.]* ps$$

test-gate-enable:
	@mkdir -p $(build)
	@if $(orfs) GATE_ENABLE_DB=$(GATE_ENABLE_DB) GATE_ENABLE_SDC=$(GATE_ENABLE_SDC) CLOCK_GATE_ENABLE_MIN=5000 \
	    run RUN_SCRIPT=$(orfs_flow)/gate_enable_run.tcl RUN_LOG_NAME_STEM=test_gate_enable \
	    > $(gate_enable_log) 2>&1; then \
	  echo "gate_enable.tcl passed the gate enables against 5000 ps"; exit 1; fi
	@grep "FLW-0961" $(gate_enable_log) || { grep "ERROR" $(gate_enable_log); \
	  echo "test-gate-enable: the check did not stop on the enable minimum"; exit 1; }
	@grep "$(gate_line)" $(gate_enable_log) | grep -c "/gate ICG" | grep -qx 16 || \
	  { echo "test-gate-enable: the RTL's 16 clock gates were not all read"; exit 1; }
	@grep "$(gate_line)" $(gate_enable_log) | grep -c "(regfile)\|(sram)" | grep -qx 9 || \
	  { echo "test-gate-enable: the 9 macro gates were not found"; exit 1; }
	@grep -q "^gate_enable: $$(grep -c "$(gate_line)" $(gate_enable_log)) gates (" $(gate_enable_log) || \
	  { echo "test-gate-enable: the summary does not count every gate line"; exit 1; }
	@grep "^gate_enable: .* gates (" $(gate_enable_log)

check-floorplan:
	python3 flow/check_floorplan.py --floorplan $(build)/floorplan.def \
	  --placed $(build)/place.def --config flow/config.mk $(lefs)

# the checker must reject an SRAM turned by 90 degrees: the bad input is the
# placed DEF with window 0's odd bank rotated to W (R90)
test-check-floorplan:
	@mkdir -p $(build)
	sed -e '/g_ref_sram\\\[1\\\]\.u_sram\/ram fakeram_256x128/s/) FS /) W /' \
	  $(build)/place.def > $(build)/sram_r90.def
	@grep -q 'g_ref_sram.*) W ' $(build)/sram_r90.def || { echo "bad input not made"; exit 1; }
	@if python3 flow/check_floorplan.py --floorplan $(build)/sram_r90.def \
	    --placed $(build)/sram_r90.def --config flow/config.mk $(lefs) \
	    > $(build)/test-check-floorplan.log; then \
	  echo "check_floorplan.py passed a turned SRAM"; exit 1; fi
	@grep "^FAIL sram orientation: .* R90" $(build)/test-check-floorplan.log
	@$(MAKE) --no-print-directory test-floorplan-faults

# cell counts after synthesis and placement, placed timing and a picture
report_run = $(orfs) REPORT_DB=$(1) run RUN_SCRIPT=$(orfs_flow)/$(2).tcl RUN_LOG_NAME_STEM=$(2) \
	| grep -v "^read_liberty\|STA-1[12]" > $(3)

report:
	$(call report_run,$(build)/synth.odb,report_cells,$(build)/synth_cells.txt)
	$(call report_run,$(build)/place.odb,report_cells,$(build)/place_cells.txt)
	$(call report_run,$(build)/place.odb,report_place,$(build)/place_timing.txt)
	$(call write_def,$(build)/place.odb,$(build)/place.def)
	$(call layout_picture,$(build)/place.odb,$(build)/place,$(picture_title) global placement)

# Layout pictures by unit. OpenROAD reads the shapes and KLayout's Python draws
# them. RUN names the run in the picture, and run-picture copies the final
# picture to runs/img.
PYTHON_EXE ?= python3
RUN ?=
picture_title = $(if $(RUN),run $(RUN),$(variant))
layout_picture = openroad -exit -no_init -no_splash -python $(CURDIR)/flow/layout_shapes.py $(1) $(2).json && \
	$(PYTHON_EXE) $(CURDIR)/flow/layout_picture.py $(2).json $(2).png --title "$(3)"

.PHONY: picture run-picture
picture:
	$(call layout_picture,$(build)/dplace.odb,$(build)/dplace,$(picture_title) detailed placement)
	$(call layout_picture,$(build)/final.odb,$(build)/final,$(picture_title) final)

run-picture:
	@test -n "$(RUN)" || { echo "run-picture: name the run, as in make run-picture RUN=r10"; exit 1; }
	$(call layout_picture,$(build)/final.odb,$(build)/final,$(picture_title) final)
	cp $(build)/final.png runs/img/$(RUN)_final.png

# worst setup path at SS and hold path at FF of the final layout, for the run record
worst_path = CHECK_ODB=$(build)/final.odb CHECK_SPEF=$(build)/final.spef CHECK_CORNER=$(1) \
	openroad -exit -no_init -no_splash -threads $(check_threads) $(CURDIR)/flow/worst_paths.tcl \
	| grep -v "^read_liberty\|STA-1[12]"

.PHONY: paths
paths:
	$(call worst_path,SS) > $(build)/final_paths.txt
	$(call worst_path,FF) >> $(build)/final_paths.txt

# the test command of the README: bench, model, reset check, internal rules, flow to placement
.PHONY: ci test-model test-reset test-internal signoff-bench signoff-early
ci: test-model test-reset test-internal signoff-bench ci-place signoff-early

test-model:
	python3 -m pytest -q tests/test_model.py

test-reset:
	bash tests/reset_xcheck/run.sh
	bash tests/reset_xcheck/run.sh --self-test

test-internal:
	bash tests/internal_checks/run.sh
	bash tests/internal_checks/run.sh --self-test

signoff-bench:
	signoff run signoff/ifs.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

signoff-early: place
	signoff run signoff/ifs.toml --early $(build)/place.odb --out build/signoff/early

# workload and random runs of the testbench at VERT_TAPS 2, 4 and 8, outside CI
.PHONY: bench-sizes
bench-sizes:
	bash tests/bench_sizes/run.sh $(BENCH_SIZES)

# project checks on the final layout, gate-level checks and hand-off views
include flow/checks/checks.mk
include tests/gate_level.mk
include flow/views/views.mk

# The full sign-off from a clean checkout: the layout to GDS, the sign-off
# command in both modes, then the project's own checks. Every step runs, and
# the target fails at the end if one of them failed.
# the views are written first, for the sign-off command to compare with views/
signoff_steps := eco-status test-gate-enable write-views signoff-run ci-place check-final-floorplan test-reset test-internal scan-shift \
	test-scan-shift idle-power test-idle-power checks test-checks

.PHONY: signoff signoff-run check-final-floorplan eco-status
signoff: final
	+@status=0; for step in $(signoff_steps); do \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; exit $$status

signoff-run:
	signoff run signoff/ifs.toml --out build/signoff/ifs

# utilization, outline, pin sides, SLVT share and chains on the final layout
check-final-floorplan:
	python3 flow/check_floorplan.py --floorplan $(build)/floorplan.def \
	  --placed $(build)/final.def --config flow/config.mk $(lefs)

# release 1.0 against the revised lane, engine, sequencer and reference read
.PHONY: test-equivalence
test-equivalence:
	VERT_TAPS=$(VERT_TAPS) bash tests/equivalence/run.sh
	VERT_TAPS=$(VERT_TAPS) bash tests/equivalence/run.sh --self-test
