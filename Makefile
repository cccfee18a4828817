SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

VERT_TAPS ?= 4
NUM_CORES ?= 6
RTL_DIR ?= $(CURDIR)/rtl
FLOW_HOME ?= /opt/orfs/flow

VARIANT ?= vt$(VERT_TAPS)
variant := $(VARIANT)
build := $(CURDIR)/build/flow/$(variant)
orfs_work := $(CURDIR)/build/orfs
results := $(orfs_work)/results/asap7/ifs/$(variant)
logs := $(orfs_work)/logs/asap7/ifs/$(variant)
reports := $(orfs_work)/reports/asap7/ifs/$(variant)

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 has no scan twin.
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(orfs_work) \
	FLOW_VARIANT=$(variant) VERT_TAPS=$(VERT_TAPS) RTL_DIR=$(RTL_DIR) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(dont_use)'
openroad_script = $(orfs) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl

# signoff/ifs.toml reads this variant as build/flow/ifs
signoff_variant := vt4

stamp := python3 $(CURDIR)/flow/stamp.py
config := $(CURDIR)/flow/config.mk
settings := --text "VERT_TAPS=$(VERT_TAPS)" --text "DONT_USE=$(dont_use)" --text "RTL_DIR=$(RTL_DIR)"
rtl := $(sort $(wildcard $(RTL_DIR)/*.sv))
constraints := $(sort $(wildcard $(CURDIR)/flow/constraints/*.sdc))

.PHONY: all netlist synth floorplan pdn scan pins place ci-place check-floorplan report \
	test-check-floorplan clean-flow

all: place

# synthesis
netlist_inputs := $(rtl) $(settings) --config $(config):design,libraries,synthesis
synth_inputs := $(build)/netlist.stamp $(constraints) $(CURDIR)/flow/layer_rc.tcl \
	--config $(config):design,libraries

netlist:
	@mkdir -p $(build)
	@if [ "$(variant)" = "$(signoff_variant)" ]; then ln -sfn $(variant) $(CURDIR)/build/flow/ifs; fi
	@$(stamp) check $(build)/netlist.stamp $(netlist_inputs) --output $(build)/synth.v \
	&& echo "netlist: inputs unchanged" || { \
	  rm -f $(build)/netlist.stamp && \
	  $(orfs) do-yosys-canonicalize do-yosys && \
	  cp $(results)/1_2_yosys.v $(build)/synth.v && \
	  cp $(reports)/synth_stat.txt $(build)/synth_stat.txt && \
	  $(stamp) write $(build)/netlist.stamp $(netlist_inputs); }

synth: netlist
	@$(stamp) check $(build)/synth.stamp $(synth_inputs) --output $(build)/synth.odb \
	&& echo "synth: inputs unchanged" || { \
	  rm -f $(build)/synth.stamp && \
	  cp $(build)/synth.v $(results)/1_2_yosys.v && \
	  echo 'source $(CURDIR)/flow/constraints/ifs.sdc' > $(results)/1_2_yosys.sdc && \
	  $(orfs) do-1_synth && \
	  cp $(results)/1_synth.odb $(build)/synth.odb && \
	  cp $(results)/1_synth.sdc $(build)/synth.sdc && \
	  $(stamp) write $(build)/synth.stamp $(synth_inputs); }

# floorplan: outline, macros, keep-outs and taps
floorplan_inputs := $(build)/synth.stamp $(CURDIR)/flow/floorplan_size.tcl \
	$(CURDIR)/flow/floorplan.tcl --config $(config):design,libraries,floorplan

floorplan: synth
	@$(stamp) check $(build)/floorplan.stamp $(floorplan_inputs) --output $(build)/floorplan.odb \
	&& echo "floorplan: inputs unchanged" || { \
	  rm -f $(build)/floorplan.stamp && \
	  cp $(build)/synth.odb $(results)/1_synth.odb && \
	  cp $(build)/synth.sdc $(results)/1_synth.sdc && \
	  $(orfs) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell && \
	  cp $(results)/2_3_floorplan_tapcell.odb $(build)/floorplan.odb && \
	  cp $(results)/2_1_floorplan.sdc $(build)/floorplan.sdc && \
	  $(stamp) write $(build)/floorplan.stamp $(floorplan_inputs); }

# power grid
pdn_inputs := $(build)/floorplan.stamp $(CURDIR)/flow/pdn.tcl \
	--config $(config):design,libraries,floorplan

pdn: floorplan
	@$(stamp) check $(build)/pdn.stamp $(pdn_inputs) --output $(build)/pdn.odb \
	&& echo "pdn: inputs unchanged" || { \
	  rm -f $(build)/pdn.stamp && \
	  cp $(build)/floorplan.odb $(results)/2_3_floorplan_tapcell.odb && \
	  cp $(build)/floorplan.sdc $(results)/2_1_floorplan.sdc && \
	  $(orfs) do-2_4_floorplan_pdn && \
	  cp $(results)/2_4_floorplan_pdn.odb $(build)/pdn.odb && \
	  $(stamp) write $(build)/pdn.stamp $(pdn_inputs); }

# scan flops in place of the plain ones
scan_inputs := $(build)/pdn.stamp $(CURDIR)/flow/scan_swap.tcl \
	--config $(config):design,libraries,scan

scan: pdn
	@$(stamp) check $(build)/scan.stamp $(scan_inputs) --output $(build)/scan.odb \
	&& echo "scan: inputs unchanged" || { \
	  rm -f $(build)/scan.stamp && \
	  cp $(build)/pdn.odb $(results)/2_4_floorplan_pdn.odb && \
	  cp $(build)/floorplan.sdc $(results)/2_1_floorplan.sdc && \
	  $(call openroad_script,scan_swap) && \
	  $(orfs) do-2_floorplan.sdc && \
	  cp $(results)/2_floorplan.odb $(build)/scan.odb && \
	  $(stamp) write $(build)/scan.stamp $(scan_inputs); }

# chains stitched from a first placement, then pins
pins_inputs := $(build)/scan.stamp $(CURDIR)/flow/scan_stitch.tcl $(CURDIR)/flow/pins.tcl \
	--config $(config):design,libraries,scan,placement

pins: scan
	@$(stamp) check $(build)/pins.stamp $(pins_inputs) --output $(build)/pins.odb \
	&& echo "pins: inputs unchanged" || { \
	  rm -f $(build)/pins.stamp && \
	  cp $(build)/scan.odb $(results)/2_floorplan.odb && \
	  cp $(build)/floorplan.sdc $(results)/2_floorplan.sdc && \
	  $(orfs) do-3_1_place_gp_skip_io do-3_2_place_iop && \
	  cp $(results)/3_2_place_iop.odb $(build)/pins.odb && \
	  $(stamp) write $(build)/pins.stamp $(pins_inputs); }

# global placement
place_inputs := $(build)/pins.stamp $(CURDIR)/flow/global_place.tcl \
	--config $(config):design,libraries,placement

place: pins
	@$(stamp) check $(build)/place.stamp $(place_inputs) --output $(build)/place.odb \
	&& echo "place: inputs unchanged" || { \
	  rm -f $(build)/place.stamp && \
	  cp $(build)/pins.odb $(results)/3_2_place_iop.odb && \
	  $(orfs) do-3_3_place_gp && \
	  cp $(results)/3_3_place_gp.odb $(build)/place.odb && \
	  $(stamp) write $(build)/place.stamp $(place_inputs); }

clean-flow:
	rm -rf $(build) $(orfs_work)/*/asap7/ifs/$(variant)

# continuous integration through global placement
lef_dir := $(FLOW_HOME)/platforms/asap7/lef
lefs := $(foreach flavor,L R SL,--lef $(lef_dir)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	--lef $(lef_dir)/fakeram_256x128.lef --lef $(lef_dir)/fakeregfile_128x64.lef

# Reads the SDC in one mode, fails on check_setup or a warning while reading.
ci_mode = CHECK_MODE=$(1) CHECK_DB=$(build)/place.odb CHECK_DEF=$(build)/place.def \
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$(1) && \
	awk '/^ci: constraints begin/ {on = 1} /^ci: constraints end/ {on = 0} \
	  on && /WARNING|ERROR/' $(logs)/ci_$(1).log > $(build)/ci_$(1).warnings && \
	{ test ! -s $(build)/ci_$(1).warnings || { cat $(build)/ci_$(1).warnings; false; }; }

write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(orfs) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	RUN_LOG_NAME_STEM=write_def

ci-place: place
	CHECK_MODE=grid CHECK_DB=$(build)/pdn.odb $(orfs) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_grid
	$(call ci_mode,flow)
	$(call ci_mode,func)
	$(call ci_mode,shift)
	$(call write_def,$(build)/floorplan.odb,$(build)/floorplan.def)
	$(MAKE) --no-print-directory check-floorplan test-check-floorplan

check-floorplan:
	python3 flow/check_floorplan.py --floorplan $(build)/floorplan.def \
	  --placed $(build)/place.def --config flow/config.mk $(lefs)

# the checker must reject an SRAM turned by 90 degrees: the bad input is the
# placed DEF with window 0's odd bank rotated to W (R90)
test-check-floorplan:
	@mkdir -p $(build)
	sed -e '/g_ref_sram\\\[1\\\]\.u_sram\/ram fakeram_256x128/s/) N /) W /' \
	  $(build)/place.def > $(build)/sram_r90.def
	@grep -q 'g_ref_sram.*) W ' $(build)/sram_r90.def || { echo "bad input not made"; exit 1; }
	@if python3 flow/check_floorplan.py --floorplan $(build)/sram_r90.def \
	    --placed $(build)/sram_r90.def --config flow/config.mk $(lefs) \
	    > $(build)/test-check-floorplan.log; then \
	  echo "check_floorplan.py passed a turned SRAM"; exit 1; fi
	@grep "^FAIL sram orientation: .* R90" $(build)/test-check-floorplan.log

# cell counts after synthesis and placement, placed timing and a picture
report_run = REPORT_DB=$(1) $(orfs) run RUN_SCRIPT=$(CURDIR)/flow/$(2).tcl RUN_LOG_NAME_STEM=$(2) \
	| grep -v "^read_liberty\|STA-1[12]" > $(3)

report:
	$(call report_run,$(build)/synth.odb,report_cells,$(build)/synth_cells.txt)
	$(call report_run,$(build)/place.odb,report_cells,$(build)/place_cells.txt)
	$(call report_run,$(build)/place.odb,report_place,$(build)/place_timing.txt)
	$(call write_def,$(build)/place.odb,$(build)/place.def)
	python3 flow/layout_image.py $(build)/place.def $(build)/place.png $(lefs)

# the test command of the README: bench, model, reset check, flow to placement
.PHONY: ci test-model test-reset signoff-bench signoff-early
ci: test-model test-reset signoff-bench ci-place signoff-early

test-model:
	python3 -m pytest -q tests/test_model.py

test-reset:
	bash tests/reset_xcheck/run.sh
	bash tests/reset_xcheck/run.sh --self-test

signoff-bench:
	signoff run signoff/ifs.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

signoff-early: place
	signoff run signoff/ifs.toml --early $(build)/place.odb --out build/signoff/early
