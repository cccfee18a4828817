views_dir ?= $(CURDIR)/build/views
views_db ?= $(build)/final.odb
views_spef ?= $(build)/final.spef
views_gds ?= $(build)/final.gds
views_def ?= $(build)/final.def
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

.PHONY: views write-views check-views test-views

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
	@grep -h "^views:" $(views_log)/model_slow.log $(views_log)/model_fast.log
	$(call check_views,$(views_dir)/ifs.lef,$(views_dir)/ifs_ss.lib,$(views_dir)/ifs_ff.lib) \
	  | tee $(views_dir)/check_views.log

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
