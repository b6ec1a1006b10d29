# Top back end: clock tree, routing, GDS and hand-off views, in a work area
# of its own that starts from the placed top of flow/kdm_top/flow.mk.
#   make -f flow/kdm_top/back.mk top-gds

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

TOP_DIR = $(KDM_ROOT)/flow/kdm_top
TOP_WORK ?= $(KDM_ROOT)/build/kdm_top
TOP_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/kdm_top/base
BACK_WORK ?= $(KDM_ROOT)/build/kdm_top_back
BACK_KEYS = $(BACK_WORK)/keys
BACK_RESULTS = $(BACK_WORK)/results/$(PLATFORM)/kdm_top/base
BACK_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(BACK_WORK)
HANDOFF = $(KDM_ROOT)/build/handoff/kdm_top

back_key = set -e; mkdir -p $(BACK_KEYS); \
	{ sha256sum $(1); printf '%s\n' $(foreach var,$(2),'$(var)=$($(var))'); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi

.PHONY: top-cts top-grt top-route top-eco top-gds top-views top-handoff FORCE

$(BACK_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(BACK_RESULTS)
	cp $(TOP_RESULTS)/3_place.sdc $(BACK_RESULTS)/3_place.sdc
	cp $< $@

# CLOCK TREE
# The tree builder reads each partition's insertion delay from its Liberty
# view (min and max_clock_tree_path of core_clk) and balances the top's
# registers against it. The SDC is sourced again after the tree, and hold is
# repaired at both corners to 10 ps.
export KDM_TOP_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
TOP_CTS_VARS = SKIP_CTS_REPAIR_TIMING CTS_BUF_LIST HOLD_SLACK_MARGIN

$(BACK_KEYS)/cts.key: FORCE
	@$(call back_key,$(PRE_CTS_TCL) $(POST_CTS_TCL) $(TOP_DIR)/port_skew.tcl $(SDC_FILE),$(TOP_CTS_VARS))

$(BACK_RESULTS)/4_1_cts.odb: $(BACK_RESULTS)/3_place.odb $(BACK_KEYS)/cts.key
	$(BACK_ORFS) do-4_1_cts

# CLOCK ROUTE
# The clock nets are routed, globally and in detail, before any other net
# (clock_route.tcl), from the tree's 4_1_cts.odb into the 4_cts.odb that the
# global route loads. Routed among the signal nets, the tree's west trunk
# detoured round the strip's centre (t27: 87.0 ps of port skew on the first
# global route; 9.0 ps with the clock routed first). Five iterations took
# the clock's route from 1,239 violations to none on t27's tree.
export KDM_CLK_ROUTE_ITERS ?= 5
TOP_CLK_ROUTE_VARS = KDM_CLK_ROUTE_ITERS MAX_ROUTING_LAYER MIN_ROUTING_LAYER KDM_GRT_DERATE_LOW KDM_CLK_MIN_LAYER

$(BACK_KEYS)/clock_route.key: FORCE
	@$(call back_key,$(TOP_DIR)/clock_route.tcl $(PRE_GLOBAL_ROUTE_TCL),$(TOP_CLK_ROUTE_VARS))

$(BACK_RESULTS)/4_cts.odb: $(BACK_RESULTS)/4_1_cts.odb $(BACK_KEYS)/clock_route.key
	$(BACK_ORFS) RUN_SCRIPT=$(TOP_DIR)/clock_route.tcl RUN_LOG_NAME_STEM=4_2_clock_route run > /dev/null
	grep -E 'FLW-094' $(BACK_WORK)/logs/$(PLATFORM)/kdm_top/base/4_2_clock_route.log

top-cts: $(BACK_RESULTS)/4_cts.odb

# GLOBAL ROUTE
# With the derate on M6 and M7 lowered to 5% (grt_pre.tcl), the trial route
# still ended with an overflow of one track in a dozen gcells of one row
# above partition 3, where the partitions' M6 straps leave three tracks a
# gcell, while M6 was 8% used. Detailed routing takes that up, so the top
# routes with -allow_congestion and ten rounds instead of thirty. With the
# overflow left in, the incremental route after the stage's repair ran for
# over 20 minutes without an end, so the top skips that repair; timing is
# judged after detailed routing and mended by ECO.
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/grt_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# The kit has no antenna rules and the platform no diode cell. Antenna
# repair after the congested global route left the router without routes
# (EST-0005 at the next estimate_parasitics), so the top skips it.
export SKIP_ANTENNA_REPAIR = 1
# M2 to M5 are derated by 15% rather than the stock 25%. t02 routed to no
# violation from a global route that overflowed 326 at 25%, and on the
# frozen outline 25% left 1,513 where 15% left 524 (t04, t09).
export KDM_GRT_DERATE_LOW ?= 0.15
# Lowest layer of the clock nets' global routes (grt_pre.tcl); M4 is the
# platform's own.
export KDM_CLK_MIN_LAYER ?= M4
TOP_GRT_VARS = SKIP_REPORT_METRICS MAX_ROUTING_LAYER MIN_ROUTING_LAYER GLOBAL_ROUTE_ARGS \
	SKIP_INCREMENTAL_REPAIR SKIP_ANTENNA_REPAIR KDM_GRT_DERATE_LOW KDM_CLK_MIN_LAYER

$(BACK_KEYS)/grt.key: FORCE
	@$(call back_key,$(PRE_GLOBAL_ROUTE_TCL),$(TOP_GRT_VARS))

$(BACK_RESULTS)/5_1_grt.odb: $(BACK_RESULTS)/4_cts.odb $(BACK_KEYS)/grt.key
	$(BACK_ORFS) do-5_1_grt

top-grt: $(BACK_RESULTS)/5_1_grt.odb

# GDS
# The partition's GDS is merged into the top's.
export ADDITIONAL_GDS = $(KDM_PART_VIEWS)/kdm_part.gds
export GDS_ALLOW_EMPTY = fakeram.*

# REPAIR ON THE FIRST ROUTE
# The top is repaired on the parasitics of its first global route
# (grt_repair.tcl) in a work area of its own, and the nets that the repair
# changed are routed again incrementally (KDM_GRT_INCREMENTAL below), so
# that the route which the repair saw is the route that the block gets.
# What the detailed router leaves is mended (eco_route_mend.tcl), and the
# final report is ORFS's own.
#
# Before, the routed top was repaired on its extracted parasitics and routed
# again with 30 rounds (t10e1): the new route undid much of the repair
# (setup -432.2 ps against -97.6), and a second pass (t10e2) broke the clock
# tree. With 50 rounds the strip's overflow goes (g50), but the router
# detours the clock trunks for it, up to 155 fF on a leaf driver's net
# against 48 fF after ten rounds, and setup read -619 ps on that route.
ROUTE_WORK ?= $(KDM_ROOT)/build/kdm_top_route
ROUTE_RESULTS = $(ROUTE_WORK)/results/$(PLATFORM)/kdm_top/base
ROUTE_LOGS = $(ROUTE_WORK)/logs/$(PLATFORM)/kdm_top/base
ROUTE_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(ROUTE_WORK)

# Slew and capacitance margins of the repair on the first global route, in
# percent of the limits (grt_repair.tcl). The slew margin was 50% while the
# repaired block was routed again from scratch, where far loads of the
# strip's long nets saw up to 1.45 times the estimate (t11r). With the
# incremental route below the nets that the repair leaves keep the route it
# saw, and 35% still covers that factor (320 ps x 0.65 x 1.45 = 302 ps) with
# 299 repeaters against 2,237 at 50% (t26).
export KDM_GRT_SLEW_MARGIN ?= 35
export KDM_GRT_CAP_MARGIN ?= 30
# Clock leaves whose slowest pin reads over this many ps at SS on the first
# global route are split in two (clock_split.tcl); 0 splits none.
# Longest wire between two cells that the repair leaves, in um (0: none).
# Both are off: with the split and the 100 um bound (t14g) the routed top
# passed the slew limit everywhere, but the branch nets of the tree in the
# strip's middle came out longer (clkbuf_4_2__f: 301 um of wire against
# 149 um in t14b) and the port skew (73.6 ps after the ECO) and hold at FF
# (-31.0 ps) failed, where t14b, with neither, leaves one slew pin and 12
# clock pins of one leaf (runs/top_frozen_outline.rst, t14g). With both at 0
# the stage rebuilds t14b's repaired block byte for byte.
export KDM_GRT_CLOCK_SLEW ?= 0
export KDM_GRT_MAX_WIRE ?= 0
# The repair's changed nets are routed again incrementally in the repair's
# session, and the block goes to detailed routing without a second global
# route from scratch (grt_repair.tcl). The second route lengthened the
# tree's branch nets to the port registers: 54.0 ps of port skew on t22's
# first route, 99.9 ps on its second; 52.0 ps on t24's incremental route.
export KDM_GRT_INCREMENTAL ?= 1
TOP_GRT_REPAIR_VARS = KDM_GRT_SLEW_MARGIN KDM_GRT_CAP_MARGIN KDM_GRT_CLOCK_SLEW KDM_GRT_MAX_WIRE \
	KDM_GRT_INCREMENTAL

$(BACK_KEYS)/grt_repair.key: FORCE
	@$(call back_key,$(TOP_DIR)/grt_repair.tcl $(TOP_DIR)/clock_split.tcl \
		$(TOP_DIR)/port_skew.tcl $(SDC_FILE),$(TOP_GRT_REPAIR_VARS))

# The detailed route runs in chunks that each write their block
# (route_chunks.sh, route_chunk.tcl), so that a route stopped with its
# session resumes from the last chunk: the first chunk runs the router's
# iterations 0 to 5 (t29 stood at 1,839 violations after them), each later
# one three more, up to 16 chunks.
export KDM_ROUTE_FIRST_ITERS ?= 6
export KDM_ROUTE_CHUNK_ITERS ?= 3
export KDM_ROUTE_CHUNKS ?= 16
TOP_ROUTE_VARS = $(TOP_GRT_VARS) KDM_ROUTE_FIRST_ITERS KDM_ROUTE_CHUNK_ITERS KDM_ROUTE_CHUNKS

$(BACK_KEYS)/route.key: FORCE
	@$(call back_key,$(KDM_ROOT)/flow/scripts/eco_route_mend.tcl $(TOP_DIR)/route_chunk.tcl \
		$(TOP_DIR)/route_chunks.sh $(PRE_GLOBAL_ROUTE_TCL),$(TOP_ROUTE_VARS))

$(ROUTE_RESULTS)/4_cts.odb: $(BACK_RESULTS)/5_1_grt.odb $(BACK_KEYS)/grt_repair.key
	mkdir -p $(ROUTE_RESULTS) $(ROUTE_LOGS)
	cp $(BACK_RESULTS)/5_1_grt.odb $(ROUTE_RESULTS)/5_0_first_grt.odb
	cp $(BACK_RESULTS)/5_1_grt.sdc $(ROUTE_RESULTS)/5_0_first_grt.sdc
	$(ROUTE_ORFS) RUN_SCRIPT=$(TOP_DIR)/grt_repair.tcl RUN_LOG_NAME_STEM=5_0_grt_repair run > /dev/null
	grep -E 'FLW-0990' $(ROUTE_LOGS)/5_0_grt_repair.log

$(ROUTE_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/4_cts.odb $(BACK_KEYS)/route.key
ifeq ($(KDM_GRT_INCREMENTAL),1)
	cmp -s $(ROUTE_RESULTS)/4_cts.odb $(ROUTE_RESULTS)/5_1_grt.odb \
		|| cp $(ROUTE_RESULTS)/4_cts.odb $(ROUTE_RESULTS)/5_1_grt.odb
	cp $(ROUTE_RESULTS)/4_cts.sdc $(ROUTE_RESULTS)/5_1_grt.sdc
else
	$(ROUTE_ORFS) do-5_1_grt
endif
	mkdir -p $(ROUTE_WORK)/reports/$(PLATFORM)/kdm_top/base
	KDM_ROUTE_ORFS="$(ROUTE_ORFS)" KDM_ROUTE_RESULTS=$(ROUTE_RESULTS) \
	KDM_ROUTE_REPORTS=$(ROUTE_WORK)/reports/$(PLATFORM)/kdm_top/base KDM_ROUTE_LOGS=$(ROUTE_LOGS) \
	KDM_ROUTE_SCRIPT=$(TOP_DIR)/route_chunk.tcl KDM_ROUTE_KEY=$(BACK_KEYS)/route.key \
		$(TOP_DIR)/route_chunks.sh
	$(ROUTE_ORFS) KDM_MEND_ODB=5_2_route.odb KDM_MEND_SDC=5_1_grt.sdc KDM_MEND_REPORT=5_route_drc.rpt \
		RUN_SCRIPT=$(KDM_ROOT)/flow/scripts/eco_route_mend.tcl RUN_LOG_NAME_STEM=5_2_route_mend run > /dev/null
	grep -E 'FLW-099' $(ROUTE_LOGS)/5_2_route_mend.log
	$(ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(ROUTE_RESULTS)/6_final.odb: $(ROUTE_RESULTS)/5_route.odb
	$(ROUTE_ORFS) do-finish

top-route: $(ROUTE_RESULTS)/6_final.odb

# ECO
# The last slew, capacitance and timing misses of the routed top can be
# mended on 5_route.odb with the parasitics of its final report (eco.tcl),
# in rounds that route again only the changed nets, in a work area of its
# own (KDM_ECO_ROUNDS=n). By default no round runs, because the rerouted
# nets detoured in the strip and lost more than the repair gained (t11f,
# t11g), and the stage passes the routed block on with its fill. Fill, the
# final report and the GDS follow there, and the views and the hand-off
# come from there.
ECO_WORK ?= $(KDM_ROOT)/build/kdm_top_eco
ECO_RESULTS = $(ECO_WORK)/results/$(PLATFORM)/kdm_top/base
ECO_LOGS = $(ECO_WORK)/logs/$(PLATFORM)/kdm_top/base
ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(ECO_WORK)

# Then the threshold-voltage ECO (eco_vt.tcl, KDM_ECO_VT=1 by default)
# swaps cells for their twins of another flavour, which have the same
# outline and pins, so no wire changes: the port registers' clock, setup,
# hold and slew, at the slow, typical and fast corners in one session.
KDM_ECO_VT ?= 1

# Between the two, the routed fix (eco_fix_find.tcl finds, one corner a
# session, the clock pins within 4 ps of the 60 ps limit at TT and the
# standard-cell pins within 10 ps of 320 ps at SS; eco_fix.tcl splits the
# clock leaves and buffers the data nets, routes only the changed nets and
# extracts), KDM_ECO_FIX=1 by default. With nothing found, no cell changes
# and the threshold-voltage ECO reads the route stage's extraction. On
# t14bw it found the 12 clock pins of clkbuf_leaf_181 (69.6 ps at TT in the
# whole signoff run) and the scan link to u_selector.class_size[1][110]/SI
# (0.3395 ns at SS), which the flavour swaps could not mend.
KDM_ECO_FIX ?= 1
TOP_ECO_VARS = KDM_ECO_VT KDM_ECO_FIX
TOP_LIBS_SS = $(call top_platform_value,WC_NLDM_LIB_FILES) $(KDM_SRAM_LIBS) $(KDM_PART_VIEWS)/kdm_part_slow.lib
TOP_LIBS_TT = $(call top_platform_value,TC_NLDM_LIB_FILES) $(KDM_SRAM_LIBS) $(KDM_PART_VIEWS)/kdm_part_typ.lib
TOP_LIBS_FF = $(call top_platform_value,BC_NLDM_LIB_FILES) $(KDM_SRAM_LIBS) $(KDM_PART_VIEWS)/kdm_part_fast.lib

$(BACK_KEYS)/eco.key: FORCE
	@$(call back_key,$(TOP_DIR)/eco.tcl $(KDM_ROOT)/flow/scripts/eco_rounds.tcl \
		$(KDM_ROOT)/flow/scripts/eco_fill.tcl $(TOP_DIR)/port_skew.tcl $(TOP_DIR)/eco_vt.tcl \
		$(TOP_DIR)/eco_fix_find.tcl $(TOP_DIR)/eco_fix.tcl \
		$(PRE_GLOBAL_ROUTE_TCL) $(SDC_FILE),$(TOP_ECO_VARS))

$(ECO_RESULTS)/6_1_fill.odb: $(ROUTE_RESULTS)/6_final.odb $(BACK_KEYS)/eco.key
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ROUTE_RESULTS)/5_route.odb $(ROUTE_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(ECO_ORFS) KDM_ECO_SPEF=$(ROUTE_RESULTS)/6_final.spef RUN_SCRIPT=$(TOP_DIR)/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco run > /dev/null
	grep -E 'FLW-09' $(ECO_LOGS)/6_0_eco.log | tail -8
	rm -f $(ECO_RESULTS)/6_0_eco_fix.tsv $(ECO_RESULTS)/eco_roundfix.spef
	if [ "$(KDM_ECO_FIX)" = 1 ]; then \
		for corner in TT SS; do \
			KDM_FIX_CORNER=$$corner KDM_FIX_ODB=$(ECO_RESULTS)/6_0_eco.odb KDM_FIX_SPEF=$(ROUTE_RESULTS)/6_final.spef \
			KDM_FIX_SDC=$(SDC_FILE) KDM_FIX_PLAN=$(ECO_RESULTS)/6_0_eco_fix_$$corner.tsv \
			KDM_FIX_LIBS="$$( [ $$corner = TT ] && echo '$(TOP_LIBS_TT)' || echo '$(TOP_LIBS_SS)' )" \
				openroad -exit -no_init -threads $(ORFS_CORES) $(TOP_DIR)/eco_fix_find.tcl \
				> $(ECO_LOGS)/6_0_eco_fix_find_$$corner.log 2>&1 \
				|| { tail -20 $(ECO_LOGS)/6_0_eco_fix_find_$$corner.log; exit 1; }; \
			grep -E 'FLW-096' $(ECO_LOGS)/6_0_eco_fix_find_$$corner.log; \
		done; \
		cat $(ECO_RESULTS)/6_0_eco_fix_TT.tsv $(ECO_RESULTS)/6_0_eco_fix_SS.tsv > $(ECO_RESULTS)/6_0_eco_fix.tsv; \
		if [ -s $(ECO_RESULTS)/6_0_eco_fix.tsv ]; then \
			$(ECO_ORFS) KDM_FIX_PLAN=$(ECO_RESULTS)/6_0_eco_fix.tsv RUN_SCRIPT=$(TOP_DIR)/eco_fix.tcl \
				RUN_LOG_NAME_STEM=6_0_eco_fix run > /dev/null; \
			grep -E 'FLW-09(5[6-9]|8[2-8])' $(ECO_LOGS)/6_0_eco_fix.log; \
		fi; \
	fi
	if [ "$(KDM_ECO_VT)" = 1 ]; then \
		KDM_VT_ODB=$(ECO_RESULTS)/6_0_eco.odb KDM_VT_SDC=$(SDC_FILE) \
		KDM_VT_SPEF=$$( [ -f $(ECO_RESULTS)/eco_roundfix.spef ] && echo $(ECO_RESULTS)/eco_roundfix.spef || echo $(ROUTE_RESULTS)/6_final.spef ) \
		KDM_VT_LIBS_SS="$(TOP_LIBS_SS)" KDM_VT_LIBS_TT="$(TOP_LIBS_TT)" KDM_VT_LIBS_FF="$(TOP_LIBS_FF)" \
			openroad -exit -no_init -threads $(ORFS_CORES) $(TOP_DIR)/eco_vt.tcl > $(ECO_LOGS)/6_0_eco_vt.log 2>&1 \
			|| { tail -20 $(ECO_LOGS)/6_0_eco_vt.log; exit 1; }; \
		grep -E 'FLW-099[5-7]' $(ECO_LOGS)/6_0_eco_vt.log; \
	fi
	$(ECO_ORFS) RUN_SCRIPT=$(KDM_ROOT)/flow/scripts/eco_fill.tcl RUN_LOG_NAME_STEM=6_0_eco_fill run > /dev/null

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(KDM_PART_VIEWS)/kdm_part.gds
	$(ECO_ORFS) do-gds

top-eco: $(ECO_RESULTS)/6_final.odb
top-gds: $(ECO_RESULTS)/6_final.gds

# VIEWS
# Liberty at each corner in a session of its own, on the partition's view of
# the same corner, and the abstract with the slow one, from the routed top
# and its SPEF.
TOP_VIEW_CORNERS = slow fast typ
TOP_VIEW_CORNER_LIBS_slow = WC_NLDM_LIB_FILES
TOP_VIEW_CORNER_LIBS_fast = BC_NLDM_LIB_FILES
TOP_VIEW_CORNER_LIBS_typ = TC_NLDM_LIB_FILES
BACK_LOGS = $(BACK_WORK)/logs/$(PLATFORM)/kdm_top/base
top_platform_value = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_DIR)/config.mk print-$(1) | sed 's/^$(1): //')

$(ECO_RESULTS)/kdm_top_%.lib: $(ECO_RESULTS)/6_final.odb $(KDM_ROOT)/flow/scripts/views.tcl $(SDC_FILE)
	mkdir -p $(BACK_LOGS)
	KDM_VIEW_CORNER=$* KDM_VIEW_ODB=$< KDM_VIEW_SDC=$(SDC_FILE) KDM_VIEW_TREE=1 \
	KDM_VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
	KDM_VIEW_LIBS="$(call top_platform_value,$(TOP_VIEW_CORNER_LIBS_$*)) $(KDM_SRAM_LIBS) $(KDM_PART_VIEWS)/kdm_part_$*.lib" \
	KDM_VIEW_DIR=$(ECO_RESULTS) KDM_VIEW_LEF=$(if $(filter slow,$*),1,0) \
		nice -n 10 openroad -exit -no_init -threads $(ORFS_CORES) $(KDM_ROOT)/flow/scripts/views.tcl \
		> $(BACK_LOGS)/views_$*.log 2>&1 || { tail -20 $(BACK_LOGS)/views_$*.log; exit 1; }
	grep -E 'worst slack' $(BACK_LOGS)/views_$*.log

$(ECO_RESULTS)/kdm_top.lef: $(ECO_RESULTS)/kdm_top_slow.lib

TOP_VIEW_FILES = $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_RESULTS)/kdm_top_$(corner).lib) \
	$(ECO_RESULTS)/kdm_top.lef

top-views: $(TOP_VIEW_FILES)

# HAND-OFF
top-handoff: top-gds top-views
	mkdir -p $(HANDOFF)
	cp $(TOP_VIEW_FILES) $(HANDOFF)/
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/kdm_top.gds
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF)/kdm_top.v
	cp $(ECO_RESULTS)/6_final.spef $(HANDOFF)/kdm_top.spef
	cp $(ECO_RESULTS)/6_final.def $(HANDOFF)/kdm_top.def
	cp $(KDM_ROOT)/constraints/kdm_top.func.sdc $(KDM_ROOT)/constraints/kdm_top.shift.sdc $(HANDOFF)/
	cp $(KDM_ROOT)/doc/kdm_top_pin_order.txt $(HANDOFF)/
