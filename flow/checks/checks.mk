# Static checks on the final layout that the sign-off command does not make,
# each with a self-test on a broken input. The Makefile includes this file
# and gives it build, lefs and FLOW_HOME.

checks_dir := $(CURDIR)/flow/checks
checks_build ?= $(CURDIR)/build/stachecks
check_odb ?= $(CURDIR)/build/flow/ifs/final.odb
check_spef ?= $(CURDIR)/build/flow/ifs/final.spef
check_sdc ?= $(CURDIR)/flow/constraints/ifs.sdc
check_threads ?= 4
run_sdc = $(check_sdc)

# $(call check_run,odb,spef,corner,mode,script,log,judgement)
check_run = mkdir -p $(checks_build) && \
	CHECK_ODB=$(1) CHECK_SPEF=$(2) CHECK_SDC=$(run_sdc) CHECK_CORNER=$(3) CHECK_MODE=$(4) \
	FLOW_HOME=$(FLOW_HOME) python3 $(checks_dir)/run_check.py --tag $(5) --log $(checks_build)/$(6).log $(7) -- \
	openroad -exit -no_init -no_splash -threads $(check_threads) $(checks_dir)/$(5).tcl

# $(call bad_layout,kind,output): a broken copy of the final layout
bad_layout = mkdir -p $(checks_build) && \
	CHECK_ODB=$(check_odb) BAD_KIND=$(1) BAD_ODB=$(2) BAD_REGISTER='$(fanout_victim)' \
	openroad -exit -no_init -no_splash -threads $(check_threads) $(checks_dir)/bad_layout.tcl

.PHONY: checks check-clock-slew check-stage-slack check-fanout \
	test-checks test-clock-slew test-stage-slack test-stage-names test-fanout \
	test-floorplan-faults test-floorplan-utilization test-floorplan-aspect test-floorplan-pins \
	test-floorplan-slvt

# one after another, to stay within the thread budget under make -j, and to
# the end, so that every check reports
check_targets := check-clock-slew check-stage-slack check-fanout
test_targets := test-clock-slew test-stage-slack test-stage-names test-fanout test-floorplan-faults
make_each = status=0; for target in $(1); do \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; done; exit $$status

checks:
	+@$(call make_each,$(check_targets))

test-checks:
	+@$(call make_each,$(test_targets))

# clock-tree slew, one session a corner and mode
check-clock-slew:
	@status=0; for corner in SS TT FF; do for mode in func shift; do \
	  $(call check_run,$(check_odb),$(check_spef),$$corner,$$mode,clock_slew,clock_slew_$${corner}_$${mode},\
	    --expect '^PASS clk ' --expect '^PASS ring_clk ') || status=1; \
	done; done; exit $$status

# every clock-tree buffer swapped for HB1xp67: register clock pins must go over
clock_slew_fault := ^FAIL clk TT func: [0-9]+ pins over the limit \([0-9]+ port, [0-9]+ buffer, [0-9]+ gate, [0-9]+ macro, [1-9][0-9]* register\)

test-clock-slew:
	$(call bad_layout,clock_buffers,$(checks_build)/bad_clock_buffers.odb)
	$(call check_run,$(checks_build)/bad_clock_buffers.odb,$(check_spef),TT,func,clock_slew,test_clock_slew,\
	  --fails '$(clock_slew_fault)')

# stage slack spread at SS in func mode
stage_names := m+1 m+3 m+4 m+5 m+6 m+7 n+1 n+2 n+10

check-stage-slack:
	$(call check_run,$(check_odb),$(check_spef),SS,func,stage_slack,stage_slack,\
	  $(foreach stage,$(stage_names),--expect '^stage $(subst +,\+,$(stage)) ') --expect '^PASS spread ')

# a 400 ps bound on the residual registers puts that stage far below the rest
stage_slack_fault := ^FAIL spread SS func: [0-9.]+ ps from n\+10 engine residual \(

test-stage-slack: run_sdc = $(checks_build)/slow_residual.sdc
test-stage-slack:
	@mkdir -p $(checks_build)
	printf '%s\n' 'source $(check_sdc)' \
	  'set_max_delay 400 -to [get_pins -hierarchical {g_pair*u_engine/res_row*/D}]' > $(run_sdc)
	$(call check_run,$(check_odb),$(check_spef),SS,func,stage_slack,test_stage_slack,\
	  --fails '$(stage_slack_fault)')

# the residual registers renamed: the stage must be reported empty. The
# renamed instances no longer match the SPEF, so placement parasitics stand in.
stage_names_fault := ^FAIL n\+10 engine residual: no register matches res_row, res_valid$$

test-stage-names:
	$(call bad_layout,renamed,$(checks_build)/bad_renamed.odb)
	$(call check_run,$(checks_build)/bad_renamed.odb,estimate,SS,func,stage_slack,test_stage_names,\
	  --fails '$(stage_names_fault)')

# register fanout through buffers and inverters
check-fanout:
	$(call check_run,$(check_odb),$(check_spef),SS,func,fanout,fanout,--expect '^PASS fanout: ')

# 40 scan inputs moved onto a SATD total bit, which drives a few loads
fanout_victim := g_pair[0].u_satd/total[0]$$_DFFE_PP_

test-fanout:
	$(call bad_layout,fanout,$(checks_build)/bad_fanout.odb)
	$(call check_run,$(checks_build)/bad_fanout.odb,$(check_spef),SS,func,fanout,test_fanout,\
	  --fails '^FAIL g_pair\[0\]\.u_satd/total\[0\]\S*: [0-9]+ loads$$')

# check_floorplan.py on broken DEFs, each required to give its own FAIL line
check_floorplan_def ?= $(build)/floorplan.def
check_placed_def ?= $(build)/place.def
floorplan_check = python3 $(CURDIR)/flow/check_floorplan.py --config $(CURDIR)/flow/config.mk $(lefs)

# $(call floorplan_fault,name,floorplan def,placed def,required line)
floorplan_fault = \
	if $(floorplan_check) --floorplan $(2) --placed $(3) > $(checks_build)/test_floorplan_$(1).log; then \
	  echo "check_floorplan.py passed $(1)"; exit 1; fi; \
	grep -E '$(4)' $(checks_build)/test_floorplan_$(1).log || { \
	  echo "check_floorplan.py gave no '$(4)' line"; cat $(checks_build)/test_floorplan_$(1).log; exit 1; }

test-floorplan-faults: test-floorplan-utilization test-floorplan-aspect test-floorplan-pins test-floorplan-slvt

# a row 60 um above the core makes it over a third taller
test-floorplan-utilization:
	@mkdir -p $(checks_build)
	awk '/^ROW / && !done {print "ROW ROW_extra asap7sc7p5t 20898 226000 N DO 147 BY 1 STEP 54 0 ;"; done = 1} {print}' \
	  $(check_floorplan_def) > $(checks_build)/floorplan_tall.def
	@grep -q '^ROW ROW_extra' $(checks_build)/floorplan_tall.def || { echo "bad input not made"; exit 1; }
	@$(call floorplan_fault,utilization,$(checks_build)/floorplan_tall.def,$(check_placed_def),^FAIL utilization: )

# the die a quarter wider
test-floorplan-aspect:
	@mkdir -p $(checks_build)
	awk '/^DIEAREA / {$$7 = int($$7 * 1.25)} {print}' $(check_placed_def) > $(checks_build)/place_wide.def
	@! cmp -s $(check_placed_def) $(checks_build)/place_wide.def || { echo "bad input not made"; exit 1; }
	@$(call floorplan_fault,aspect,$(check_floorplan_def),$(checks_build)/place_wide.def,^FAIL aspect: )

# res_valid moved from the east edge to the west edge
test-floorplan-pins:
	@mkdir -p $(checks_build)
	awk '/^ *- res_valid / {pin = 1} pin && /PLACED/ {sub(/PLACED \( [0-9]+ /, "PLACED ( 42 "); pin = 0} {print}' \
	  $(check_placed_def) > $(checks_build)/place_pin_west.def
	@! cmp -s $(check_placed_def) $(checks_build)/place_pin_west.def || { echo "bad input not made"; exit 1; }
	@$(call floorplan_fault,pins,$(check_floorplan_def),$(checks_build)/place_pin_west.def,^FAIL pin sides: 1 misplaced: res_valid west$$)

# every LVT and RVT cell renamed to its SLVT twin
test-floorplan-slvt:
	@mkdir -p $(checks_build)
	sed -e '/^ *- /s/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(check_placed_def) > $(checks_build)/place_slvt.def
	@! grep -q '^ *- .*_ASAP7_75t_[LR] ' $(checks_build)/place_slvt.def || { echo "bad input not made"; exit 1; }
	@$(call floorplan_fault,slvt,$(check_floorplan_def),$(checks_build)/place_slvt.def,^FAIL slvt share: )
