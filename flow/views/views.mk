views_dir ?= $(CURDIR)/build/views
views_db ?= $(build)/final.odb
views_spef ?= $(build)/final.spef
views_gds ?= $(build)/final.gds
views_def ?= $(build)/final.def
views_netlist ?= $(build)/final.v
views_threads := 4
views_scripts = $(CURDIR)/flow/views
views_log = $(views_dir)/orfs/logs/asap7/ifs/$(variant)

views_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(views_dir)/orfs \
	FLOW_VARIANT=$(variant) VERT_TAPS=$(VERT_TAPS) RTL_DIR=$(RTL_DIR) \
	NUM_CORES=$(views_threads) VIEWS_DB=$(views_db) VIEWS_SPEF=$(views_spef) \
	VIEWS_DIR=$(views_dir) run RUN_SCRIPT=$(views_scripts)/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) \
	> /dev/null || { tail -20 $(views_log)/$(2).log; false; }

# the check takes the LEF and the two models as arguments, for its self-test
check_views = python3 $(views_scripts)/check_views.py --netlist $(views_dir)/ifs.v \
	--gds $(views_dir)/ifs.gds --spef $(views_dir)/ifs.spef --sdc $(views_dir)/ifs_func.sdc \
	--def $(views_def) --macro-lef $(lef_dir)/fakeram_256x128.lef \
	--macro-lef $(lef_dir)/fakeregfile_128x64.lef --lef $(1) --slow $(2) --fast $(3)

# $(call views_sdc_check,mode,sdc,log): fails on a warning while the SDC is read
views_sdc_check = $(call views_orfs,check_sdc,$(3),CHECK_MODE=$(1) CHECK_SDC=$(2) CHECK_NETLIST=$(views_netlist)) && \
	awk '/^sdc: constraints begin/ {on = 1} /^sdc: constraints end/ {on = 0} on && /WARNING|ERROR/' \
	  $(views_log)/$(3).log > $(views_dir)/$(3).warnings && \
	{ test ! -s $(views_dir)/$(3).warnings || { cat $(views_dir)/$(3).warnings; false; }; } && \
	grep "^sdc: " $(views_log)/$(3).log

.PHONY: views write-views check-views test-views check-sdc test-sdc handoff

views: final
	@$(MAKE) --no-print-directory write-views

# The sessions run one after another to keep to the thread budget. An empty
# views_spef estimates placement parasitics instead, for a layout before routing.
write-views:
	@for input in $(views_db) $(views_gds) $(views_def) $(views_spef); do \
	  test -s $$input || { echo "views: missing input $$input"; exit 1; }; done
	@mkdir -p $(views_dir)
	cp $(views_gds) $(views_dir)/ifs.gds && cmp $(views_gds) $(views_dir)/ifs.gds
	$(if $(views_spef),cp $(views_spef) $(views_dir)/ifs.spef && cmp $(views_spef) $(views_dir)/ifs.spef)
	$(call views_orfs,abstract,abstract)
	$(call views_orfs,timing_model,model_slow,VIEWS_CORNER=slow VIEWS_OUT=$(views_dir)/ifs_ss.lib)
	$(call views_orfs,timing_model,model_fast,VIEWS_CORNER=fast VIEWS_OUT=$(views_dir)/ifs_ff.lib)
	$(call views_orfs,mode_sdc,sdc_func,VIEWS_MODE=func VIEWS_OUT=$(views_dir)/ifs_func.sdc)
	$(call views_orfs,mode_sdc,sdc_shift,VIEWS_MODE=shift VIEWS_OUT=$(views_dir)/ifs_shift.sdc)
	@grep -h "^views:" $(views_log)/model_slow.log $(views_log)/model_fast.log
	$(call check_views,$(views_dir)/ifs.lef,$(views_dir)/ifs_ss.lib,$(views_dir)/ifs_ff.lib) \
	  | tee $(views_dir)/check_views.log
	@$(MAKE) --no-print-directory check-sdc

check-views:
	$(call check_views,$(views_dir)/ifs.lef,$(views_dir)/ifs_ss.lib,$(views_dir)/ifs_ff.lib) \
	  | tee $(views_dir)/check_views.log

# the check must reject the SS model given as the FF one, and a LEF that lost
# a scan pin
test-views:
	@if $(call check_views,$(views_dir)/ifs.lef,$(views_dir)/ifs_ss.lib,$(views_dir)/ifs_ss.lib) \
	    > $(views_dir)/test-views-corner.log; then \
	  echo "check_views.py passed the SS model as FF"; exit 1; fi
	@grep "^FAIL fast clock-to-output below slow: not below" $(views_dir)/test-views-corner.log
	sed -e '/^  PIN scan_in\[7\]$$/,/^  END scan_in\[7\]$$/d' $(views_dir)/ifs.lef \
	  > $(views_dir)/no_scan_pin.lef
	@! grep -q "scan_in\[7\]" $(views_dir)/no_scan_pin.lef || { echo "bad input not made"; exit 1; }
	@if $(call check_views,$(views_dir)/no_scan_pin.lef,$(views_dir)/ifs_ss.lib,$(views_dir)/ifs_ff.lib) \
	    > $(views_dir)/test-views-lef.log; then \
	  echo "check_views.py passed a LEF without scan_in[7]"; exit 1; fi
	@grep "^FAIL lef pins: missing scan_in\[7\]" $(views_dir)/test-views-lef.log

# both integration SDCs on the final netlist
check-sdc:
	$(call views_sdc_check,func,$(views_dir)/ifs_func.sdc,check_sdc_func)
	$(call views_sdc_check,shift,$(views_dir)/ifs_shift.sdc,check_sdc_shift)

# the check must reject an SDC that lost the budget of res_ready, and one
# that drives res_ready through a cell
test-sdc:
	grep -v -F '[get_ports {res_ready}]' $(views_dir)/ifs_func.sdc > $(views_dir)/no_port.sdc
	@grep -q -F '[get_ports {res_ready}]' $(views_dir)/ifs_func.sdc || { echo "res_ready not in the SDC"; exit 1; }
	@! grep -q -F 'res_ready' $(views_dir)/no_port.sdc || { echo "bad input not made"; exit 1; }
	@if $(call views_sdc_check,func,$(views_dir)/no_port.sdc,test_sdc_port) > /dev/null; then \
	  echo "check_sdc.tcl passed an SDC without a budget on res_ready"; exit 1; fi
	@grep -A1 "input port missing set_input_delay" $(views_log)/test_sdc_port.log | grep "res_ready"
	@grep "^sdc: FAIL check_setup" $(views_log)/test_sdc_port.log
	{ cat $(views_dir)/ifs_func.sdc; \
	  echo 'set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {res_ready}]'; } \
	  > $(views_dir)/driven_port.sdc
	@if $(call views_sdc_check,func,$(views_dir)/driven_port.sdc,test_sdc_drive) > /dev/null; then \
	  echo "check_sdc.tcl passed an SDC with a driving cell on res_ready"; exit 1; fi
	@grep "^sdc: FAIL 1 inputs have a transition" $(views_log)/test_sdc_drive.log

# The hand-off views are committed under views/ from a checked build, for
# the [[rebuilt]] check of the sign-off command to compare with the next one.
handoff_files := ifs.lef ifs_ss.lib ifs_ff.lib ifs_func.sdc ifs_shift.sdc

handoff: check-views check-sdc
	@grep -q "^check_views: 0 failed" $(views_dir)/check_views.log
	@mkdir -p views
	for file in $(handoff_files); do cp $(views_dir)/$$file views/$$file || exit 1; done
