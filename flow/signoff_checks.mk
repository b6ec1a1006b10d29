SHELL := /bin/bash
PYTHON ?= python3
CHECK_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECK_OUT = build/checks
CHECK_PART_FINAL ?= build/kdm_part_eco/results/asap7/kdm_part/base
CHECK_TOP_FINAL ?= build/kdm_top_eco/results/asap7/kdm_top/base
CHECK_SIGNOFF ?= build/signoff

.PHONY: flat-timing flat-timing-negative view-check view-check-SS view-check-FF view-check-negative vt-share \
	ir-sum routed-floorplan-check own-checks-selftest top-view-check top-view-check-SS top-view-check-FF \
	top-view-check-negative port-skew port-skew-negative

# LIBRARIES
# The flow's slow and fast cell lists, with the SRAM views, which exist at
# one corner only.
check_platform_list = $(shell $(MAKE) -s --no-print-directory -f $(CHECK_FLOW_HOME)/Makefile \
	FLOW_HOME=$(CHECK_FLOW_HOME) DESIGN_CONFIG=flow/kdm_part/config.mk print-$(1) | sed 's/^$(1): //')
CHECK_SRAM_LIBS = build/platform/asap7/lib/NLDM/fakeram7_128x64.lib build/platform/asap7/lib/NLDM/fakeram7_64x28.lib
CHECK_LIBS_SS = $(call check_platform_list,WC_NLDM_LIB_FILES) $(CHECK_SRAM_LIBS)
CHECK_LIBS_TT = $(call check_platform_list,TC_NLDM_LIB_FILES) $(CHECK_SRAM_LIBS)
CHECK_LIBS_FF = $(call check_platform_list,BC_NLDM_LIB_FILES) $(CHECK_SRAM_LIBS)

# FLAT TIMING
# One sta session per mode and corner, each about 14 GB for the eight
# partitions, so flat-timing runs them one after another. Setup is judged at
# SS, hold at SS and FF.
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
.PHONY: $(FLAT_RUNS)

flat_word = $(word $(1),$(subst -, ,$*))
flat_folder = $(CHECK_OUT)/flat
flat_session = set -o pipefail; mkdir -p $(flat_folder); \
	KDM_FLAT_SDC=$(1) KDM_FLAT_MODE=$(call flat_word,1) KDM_FLAT_CORNER=$(call flat_word,2) \
	KDM_FLAT_TOP_NETLIST=$(CHECK_TOP_FINAL)/6_final.v KDM_FLAT_TOP_SPEF=$(CHECK_TOP_FINAL)/6_final.spef \
	KDM_FLAT_PART_NETLIST=$(CHECK_PART_FINAL)/6_final.v KDM_FLAT_PART_SPEF=$(CHECK_PART_FINAL)/6_final.spef \
	KDM_FLAT_LIBS="$(CHECK_LIBS_$(call flat_word,2))" KDM_FLAT_OUT=$(flat_folder) \
	nice -n 10 sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

$(FLAT_RUNS): flat-timing-%:
	$(call flat_session,constraints/kdm_top.$(call flat_word,1).sdc) 2>&1 \
		| tee $(flat_folder)/$*.log | grep -E '^(PASS|FAIL|Error|flat_timing:)'

flat-timing:
	status=0; for run in $(FLAT_RUNS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || status=1; \
	done; exit $$status

# The routed design against an SDC with 600 ps more setup uncertainty. The
# target passes only if the script reports the setup failure.
flat-timing-negative: flat_word = $(word $(1),func SS)
flat-timing-negative: flat_folder = $(CHECK_OUT)/flat_negative
flat-timing-negative:
	$(call flat_session,tests/cases/flat_timing_tight.sdc) > $(flat_folder)/func-SS.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL) flat_timing' $(flat_folder)/func-SS.log; \
		test $$status -eq 1 && grep -q '^FAIL flat_timing: setup:' $(flat_folder)/func-SS.log

# VIEW ACCURACY
# The partition's boundary through its Liberty view against partition 0 timed
# flat in the routed top, with the other copies on the view: setup at SS on
# the slow view, hold at FF on the fast one. About a minute a corner. The
# negative case reads the slow view at FF and passes only if the check fails.
VIEW_CHECK_VIEWS ?= $(CHECK_PART_FINAL)
VIEW_CHECK_OUT = $(CHECK_OUT)/views
view_check = set -o pipefail; mkdir -p $(VIEW_CHECK_OUT); \
	nice -n 10 $(PYTHON) scripts/view_check.py --corner $(1) --view $(2) --libs $(CHECK_LIBS_$(1)) \
	--top-netlist $(CHECK_TOP_FINAL)/6_final.v --top-spef $(CHECK_TOP_FINAL)/6_final.spef \
	--part-netlist $(CHECK_PART_FINAL)/6_final.v --part-spef $(CHECK_PART_FINAL)/6_final.spef \
	--sdc constraints/kdm_top.func.sdc --out $(VIEW_CHECK_OUT)/$(3)

view-check-SS:
	$(call view_check,SS,$(VIEW_CHECK_VIEWS)/kdm_part_slow.lib,SS) 2>&1 | tee $(VIEW_CHECK_OUT)/SS.log

view-check-FF:
	$(call view_check,FF,$(VIEW_CHECK_VIEWS)/kdm_part_fast.lib,FF) 2>&1 | tee $(VIEW_CHECK_OUT)/FF.log

view-check:
	status=0; for run in view-check-SS view-check-FF; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || status=1; \
	done; exit $$status

view-check-negative:
	$(call view_check,FF,$(VIEW_CHECK_VIEWS)/kdm_part_slow.lib,negative) > $(VIEW_CHECK_OUT)/negative.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL) view_check' $(VIEW_CHECK_OUT)/negative.log; test $$status -eq 1

# TOP VIEW ACCURACY
# The top's Liberty view against the routed top timed flat with its eight
# partitions as their own netlists, port by port: setup at SS on the slow
# view, hold at FF on the fast one. The flat session takes about 11 GB. The
# negative case reads the slow view at FF and passes only if the check fails.
TOP_VIEW_CHECK_VIEWS ?= $(CHECK_TOP_FINAL)
TOP_VIEW_CHECK_OUT = $(CHECK_OUT)/top_views
top_view_check = set -o pipefail; mkdir -p $(TOP_VIEW_CHECK_OUT); \
	nice -n 10 $(PYTHON) scripts/top_view_check.py --corner $(1) --view $(2) --libs $(CHECK_LIBS_$(1)) \
	--top-netlist $(CHECK_TOP_FINAL)/6_final.v --top-spef $(CHECK_TOP_FINAL)/6_final.spef \
	--part-netlist $(CHECK_PART_FINAL)/6_final.v --part-spef $(CHECK_PART_FINAL)/6_final.spef \
	--sdc constraints/kdm_top.func.sdc --out $(TOP_VIEW_CHECK_OUT)/$(3)

top-view-check-SS:
	$(call top_view_check,SS,$(TOP_VIEW_CHECK_VIEWS)/kdm_top_slow.lib,SS) 2>&1 | tee $(TOP_VIEW_CHECK_OUT)/SS.log

top-view-check-FF:
	$(call top_view_check,FF,$(TOP_VIEW_CHECK_VIEWS)/kdm_top_fast.lib,FF) 2>&1 | tee $(TOP_VIEW_CHECK_OUT)/FF.log

top-view-check:
	status=0; for run in top-view-check-SS top-view-check-FF; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || status=1; \
	done; exit $$status

top-view-check-negative:
	$(call top_view_check,FF,$(TOP_VIEW_CHECK_VIEWS)/kdm_top_slow.lib,negative) > $(TOP_VIEW_CHECK_OUT)/negative.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL) top_view_check' $(TOP_VIEW_CHECK_OUT)/negative.log; test $$status -eq 1

# PORT SKEW
# The port registers of core_clk against their own mean clock arrival, on
# each level's final database and extraction, one openroad session per level
# and corner. The top reads the partition's view of the same corner.
PORT_SKEW_LEVELS = kdm_part kdm_top
PORT_SKEW_CORNERS = SS TT FF
PORT_SKEW_RUNS = $(foreach level,$(PORT_SKEW_LEVELS),$(foreach corner,$(PORT_SKEW_CORNERS),port-skew-$(level)-$(corner)))
PORT_SKEW_OUT = $(CHECK_OUT)/port_skew
PORT_SKEW_FINAL_kdm_part = $(CHECK_PART_FINAL)
PORT_SKEW_FINAL_kdm_top = $(CHECK_TOP_FINAL)
PORT_SKEW_VIEW_SS = slow
PORT_SKEW_VIEW_TT = typ
PORT_SKEW_VIEW_FF = fast
PORT_SKEW_LIBS_kdm_part = $(CHECK_LIBS_$(1))
PORT_SKEW_LIBS_kdm_top = $(CHECK_LIBS_$(1)) $(CHECK_PART_FINAL)/kdm_part_$(PORT_SKEW_VIEW_$(1)).lib
.PHONY: $(PORT_SKEW_RUNS)

port_skew_word = $(word $(1),$(subst -, ,$*))
port_skew_session = set -o pipefail; mkdir -p $(PORT_SKEW_OUT); \
	KDM_SKEW_LEVEL=$(1) KDM_SKEW_CORNER=$(2) KDM_SKEW_ODB=$(PORT_SKEW_FINAL_$(1))/6_final.odb \
	KDM_SKEW_SPEF=$(PORT_SKEW_FINAL_$(1))/6_final.spef KDM_SKEW_SDC=constraints/$(1).func.sdc \
	KDM_SKEW_LIBS="$(call PORT_SKEW_LIBS_$(1),$(2))" KDM_SKEW_OUT=$(PORT_SKEW_OUT)/$(3).txt $(4) \
	nice -n 10 openroad -exit -no_init -threads 4 scripts/port_skew_check.tcl

$(PORT_SKEW_RUNS): port-skew-%:
	$(call port_skew_session,$(call port_skew_word,1),$(call port_skew_word,2),$*) 2>&1 \
		| tee $(PORT_SKEW_OUT)/$*.log | grep -E '^(PORT_SKEW|port_skew:|Error)'

port-skew:
	status=0; for run in $(PORT_SKEW_RUNS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || status=1; \
	done; grep -h '^PORT_SKEW' $(foreach run,$(PORT_SKEW_RUNS),$(PORT_SKEW_OUT)/$(run:port-skew-%=%).log); \
	exit $$status

# The routed partition at SS against a limit of 1 ps, which its tree cannot
# meet. The target passes only if the check measures the registers and
# fails on the limit, not on a missing input.
port-skew-negative:
	$(call port_skew_session,kdm_part,SS,negative,KDM_SKEW_LIMIT=1) > $(PORT_SKEW_OUT)/negative.log 2>&1; \
		status=$$?; grep '^PORT_SKEW' $(PORT_SKEW_OUT)/negative.log; \
		test $$status -eq 1 && grep -qE '^PORT_SKEW .* registers=[1-9][0-9]* .* limit_ps=1 FAIL$$' $(PORT_SKEW_OUT)/negative.log

# SLVT SHARE
vt-share:
	set -o pipefail; mkdir -p $(CHECK_OUT); \
	$(PYTHON) scripts/vt_share.py $(CHECK_PART_FINAL)/6_final.v --top $(CHECK_TOP_FINAL)/6_final.v \
		| tee $(CHECK_OUT)/vt_share.log

# IR DROP OVER BOTH LEVELS
# From the whole signoff runs of each level.
ir-sum:
	set -o pipefail; mkdir -p $(CHECK_OUT); \
	$(PYTHON) scripts/ir_sum.py --partition $(CHECK_SIGNOFF)/kdm_part/report.json \
		--top $(CHECK_SIGNOFF)/kdm_top/report.json | tee $(CHECK_OUT)/ir_sum.log

# UTILIZATION AND CHANNELS AFTER ROUTING
# The outline was sized for 54% of the core (cells, taps and macros) after
# routing, so the routed partition is held to that instead of the placement
# bound.
routed-floorplan-check:
	set -o pipefail; mkdir -p $(CHECK_OUT); \
	$(PYTHON) scripts/check_floorplan.py $(CHECK_PART_FINAL)/6_final.odb --level kdm_part --util-max 54 \
		| tee $(CHECK_OUT)/floorplan_kdm_part.log; \
	part=$$?; \
	$(PYTHON) scripts/check_floorplan.py $(CHECK_TOP_FINAL)/6_final.odb --level kdm_top \
		| tee $(CHECK_OUT)/floorplan_kdm_top.log; \
	top=$$?; test $$part -eq 0 && test $$top -eq 0

# NEGATIVE CASES
# Each script against small inputs on which it must fail, and the inputs on
# which it must pass.
own-checks-selftest:
	$(PYTHON) -m pytest -q tests/scripts/test_flat_timing.py tests/scripts/test_vt_share.py \
		tests/scripts/test_ir_sum.py tests/scripts/test_check_floorplan.py tests/scripts/test_port_skew.py
