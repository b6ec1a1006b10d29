# Partition back end: scan stitching, clock tree, routing, GDS and the
# hand-off views, in a work area of its own that starts from the placed
# partition of flow/kdm_part.mk.
#   make -f flow/kdm_part_back.mk part-gds part-views

include $(dir $(lastword $(MAKEFILE_LIST)))kdm_part/config.mk

PART_RESULTS = $(KDM_ROOT)/build/kdm_part/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
BACK_WORK = $(KDM_ROOT)/build/kdm_part_back
BACK_KEYS = $(BACK_WORK)/keys
BACK_RESULTS = $(BACK_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
BACK_LOGS = $(BACK_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
BACK_REPORTS = $(BACK_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
BACK_ORFS = $(ORFS) DESIGN_CONFIG=$(PART_DIR)/config.mk WORK_HOME=$(BACK_WORK)
HANDOFF = $(KDM_ROOT)/build/handoff/kdm_part

# STAGE KEYS
# As in flow/kdm_part.mk, each stage reruns when the hash of its own
# scripts and settings changes or the stage before it is newer.
back_key = set -e; mkdir -p $(BACK_KEYS); \
	{ sha256sum $(1); printf '%s\n' $(foreach var,$(2),'$(var)=$($(var))'); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi

.PHONY: part-stitch part-cts part-grt part-route part-final part-gds part-views part-views-placed \
	part-rebank part-eco part-handoff FORCE

# SCAN CHAINS
$(BACK_KEYS)/stitch.key: FORCE
	@$(call back_key,$(PART_DIR)/scan_chains.tcl,)

$(BACK_RESULTS)/3_place.odb: $(PART_RESULTS)/3_place.odb $(BACK_KEYS)/stitch.key
	mkdir -p $(BACK_RESULTS) $(BACK_LOGS)
	cp $(PART_RESULTS)/3_place.sdc $(BACK_RESULTS)/3_place.sdc
	KDM_STITCH_IN=$< KDM_STITCH_OUT=$@.new \
		openroad -exit -no_init $(PART_DIR)/scan_chains.tcl > $(BACK_LOGS)/3_7_scan_chains.log 2>&1 \
		|| { tail -20 $(BACK_LOGS)/3_7_scan_chains.log; exit 1; }
	grep FLW-096 $(BACK_LOGS)/3_7_scan_chains.log
	mv $@.new $@

part-stitch: $(BACK_RESULTS)/3_place.odb

# CLOCK TREE
# The SRAM clock pins join the register tree after it is built (cts_pre.tcl,
# cts_post.tcl). The SDC is sourced again after the tree, so that the port
# budgets count from the tree's mean arrival; ORFS unsets SDC_FILE by then.
# The tree is built from BUFx12 only, on M5 wire estimates. Hold is repaired
# to 10 ps, because hold inside a block reads 4 to 6 ps worse in flat timing
# than alone.
export KDM_PART_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PART_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(PART_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
PART_CTS_VARS = SKIP_CTS_REPAIR_TIMING CTS_BUF_LIST HOLD_SLACK_MARGIN KDM_PART_HOLD_CELLS

# HOLD CELLS
# The platform's list of cells not to use bars every name with xp in it,
# and with them the delay cells HB1xp67 to HB4xp67. Hold repaired with
# BUFx2 took 9,021 buffers (670.4 um2) in e03, whose routed utilization is
# 54.43% against 54%. With KDM_PART_HOLD_CELLS=1 the back end bars the
# other xp cells by name and frees the HB cells: p09 repaired hold with
# 5,604 HB4xp67 and routed to 53.7% (runs/partition_frozen_outline.rst,
# p09). The synthesis and placement of the partition keep the platform's
# list.
KDM_PART_HOLD_CELLS ?= 1
ifeq ($(KDM_PART_HOLD_CELLS),1)
ORFS_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* \
	NAND*xp*_ASAP7* NOR*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
endif

$(BACK_KEYS)/cts.key: FORCE
	@$(call back_key,$(PRE_CTS_TCL) $(POST_CTS_TCL) $(SDC_FILE),$(PART_CTS_VARS))

$(BACK_RESULTS)/4_cts.odb: $(BACK_RESULTS)/3_place.odb $(BACK_KEYS)/cts.key
	$(BACK_ORFS) do-cts

part-cts: $(BACK_RESULTS)/4_cts.odb

# GLOBAL ROUTE
# Timing and antennas are repaired here and again after detailed routing.
export SKIP_REPORT_METRICS = 1
PART_GRT_VARS = SKIP_REPORT_METRICS MAX_ROUTING_LAYER MIN_ROUTING_LAYER

$(BACK_KEYS)/grt.key: FORCE
	@$(call back_key,/dev/null,$(PART_GRT_VARS))

$(BACK_RESULTS)/5_1_grt.odb: $(BACK_RESULTS)/4_cts.odb $(BACK_KEYS)/grt.key
	$(BACK_ORFS) do-5_1_grt

part-grt: $(BACK_RESULTS)/5_1_grt.odb

# DETAILED ROUTE
$(BACK_RESULTS)/5_route.odb: $(BACK_RESULTS)/5_1_grt.odb
	$(BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

part-route: $(BACK_RESULTS)/5_route.odb

# FILL, FINAL REPORT AND GDS
# The SRAM models carry no layout, so their GDS cells stay empty.
export GDS_ALLOW_EMPTY = fakeram.*

$(BACK_RESULTS)/6_final.odb: $(BACK_RESULTS)/5_route.odb
	$(BACK_ORFS) do-finish

$(BACK_RESULTS)/6_final.gds: $(BACK_RESULTS)/6_final.odb
	$(BACK_ORFS) do-gds

part-final: $(BACK_RESULTS)/6_final.odb

# ECO
# The last violations that signoff found on the routed partition are mended
# on 5_route.odb in a work area of its own, with the parasitics of the final
# report: round 1 routes every net again (eco.tcl), and rounds 2 and 3, while
# any slew or capacitance is over, route every net again too
# (eco_late.tcl). Each writes its routed block, so that a change to the
# later rounds starts from round 1's. The final report and GDS are then
# ORFS's own steps.
ECO_WORK = $(KDM_ROOT)/build/kdm_part_eco
ECO_RESULTS = $(ECO_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ECO_LOGS = $(ECO_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(PART_DIR)/config.mk WORK_HOME=$(ECO_WORK)

$(BACK_KEYS)/eco.key: FORCE
	@$(call back_key,$(PART_DIR)/eco.tcl $(PART_DIR)/eco_sizing.tcl $(KDM_ROOT)/flow/scripts/eco_rounds.tcl,)

$(BACK_KEYS)/eco_late.key: FORCE
	@$(call back_key,$(PART_DIR)/eco_late.tcl $(PART_DIR)/eco_sizing.tcl $(KDM_ROOT)/flow/scripts/eco_rounds.tcl \
		$(KDM_ROOT)/flow/scripts/eco_fill.tcl,)

$(ECO_RESULTS)/eco_round1.odb: $(BACK_RESULTS)/6_final.odb $(BACK_KEYS)/eco.key
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(BACK_RESULTS)/5_route.odb $(BACK_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(ECO_ORFS) KDM_ECO_SPEF=$(BACK_RESULTS)/6_final.spef RUN_SCRIPT=$(PART_DIR)/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco run > /dev/null
	grep -E 'FLW-09|violation' $(ECO_LOGS)/6_0_eco.log | tail -8
	mv $(ECO_RESULTS)/6_0_eco.odb $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_round1.odb $(BACK_KEYS)/eco_late.key
	rm -f $(ECO_RESULTS)/6_0_eco.odb
	$(ECO_ORFS) RUN_SCRIPT=$(PART_DIR)/eco_late.tcl RUN_LOG_NAME_STEM=6_0_eco_late run > /dev/null
	grep -E 'FLW-09|violation' $(ECO_LOGS)/6_0_eco_late.log | tail -12
	$(ECO_ORFS) RUN_SCRIPT=$(KDM_ROOT)/flow/scripts/eco_fill.tcl RUN_LOG_NAME_STEM=6_0_eco_fill run > /dev/null

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

part-eco: $(ECO_RESULTS)/6_final.odb
part-gds: $(ECO_RESULTS)/6_final.gds

# VIEWS
# Liberty at each corner in a session of its own, the abstract with the slow
# one, all from the routed partition and its extracted parasitics. The views
# go beside the placed partition's results, where the top reads them.
PART_VIEW_CORNERS = slow fast typ
PART_VIEW_CORNER_LIBS_slow = WC_NLDM_LIB_FILES
PART_VIEW_CORNER_LIBS_fast = BC_NLDM_LIB_FILES
PART_VIEW_CORNER_LIBS_typ = TC_NLDM_LIB_FILES
platform_value = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(PART_DIR)/config.mk print-$(1) | sed 's/^$(1): //')

$(BACK_KEYS)/views.key: FORCE
	@$(call back_key,$(KDM_ROOT)/flow/scripts/views.tcl $(SDC_FILE),)

$(ECO_RESULTS)/kdm_part_%.lib: $(ECO_RESULTS)/6_final.odb $(BACK_KEYS)/views.key
	KDM_VIEW_CORNER=$* KDM_VIEW_ODB=$< KDM_VIEW_SDC=$(SDC_FILE) KDM_VIEW_TREE=1 \
	KDM_VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
	KDM_VIEW_LIBS="$(call platform_value,$(PART_VIEW_CORNER_LIBS_$*)) $(ADDITIONAL_LIBS)" \
	KDM_VIEW_DIR=$(ECO_RESULTS) KDM_VIEW_LEF=$(if $(filter slow,$*),1,0) \
		nice -n 10 openroad -exit -no_init -threads $(ORFS_CORES) $(KDM_ROOT)/flow/scripts/views.tcl \
		> $(ECO_LOGS)/views_$*.log 2>&1 || { tail -20 $(ECO_LOGS)/views_$*.log; exit 1; }
	grep -E 'worst slack' $(ECO_LOGS)/views_$*.log

$(ECO_RESULTS)/kdm_part.lef: $(ECO_RESULTS)/kdm_part_slow.lib

PART_VIEW_FILES = $(foreach corner,$(PART_VIEW_CORNERS),$(ECO_RESULTS)/kdm_part_$(corner).lib) \
	$(ECO_RESULTS)/kdm_part.lef

part-views: $(PART_VIEW_FILES) $(ECO_RESULTS)/6_final.gds
	cp $(PART_VIEW_FILES) $(PART_RESULTS)/
	cp $(ECO_RESULTS)/6_final.gds $(PART_RESULTS)/kdm_part.gds

# VIEWS OF THE PLACED PARTITION
# From the stitched partition with an ideal clock and placement parasitics,
# for a top that is placed before the partition is routed (CI)
PLACED_VIEWS = $(KDM_ROOT)/build/kdm_part/placed_views

$(PLACED_VIEWS)/kdm_part_%.lib: $(BACK_RESULTS)/3_place.odb $(BACK_KEYS)/views.key
	mkdir -p $(PLACED_VIEWS)
	KDM_VIEW_CORNER=$* KDM_VIEW_ODB=$< KDM_VIEW_SDC=$(SDC_FILE) KDM_VIEW_TREE=0 \
	KDM_VIEW_LIBS="$(call platform_value,$(PART_VIEW_CORNER_LIBS_$*)) $(ADDITIONAL_LIBS)" \
	KDM_VIEW_DIR=$(PLACED_VIEWS) KDM_VIEW_LEF=$(if $(filter slow,$*),1,0) \
		nice -n 10 openroad -exit -no_init -threads $(ORFS_CORES) $(KDM_ROOT)/flow/scripts/views.tcl \
		> $(PLACED_VIEWS)/views_$*.log 2>&1 || { tail -20 $(PLACED_VIEWS)/views_$*.log; exit 1; }
	grep -E 'worst slack' $(PLACED_VIEWS)/views_$*.log

$(PLACED_VIEWS)/kdm_part.lef: $(PLACED_VIEWS)/kdm_part_slow.lib

part-views-placed: $(foreach corner,$(PART_VIEW_CORNERS),$(PLACED_VIEWS)/kdm_part_$(corner).lib) \
	$(PLACED_VIEWS)/kdm_part.lef

# STAGING READ PATHS
# The rebank's record quotes these paths from the routed partition.
part-rebank: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(BACK_REPORTS)
	KDM_ODB=$< KDM_SPEF=$(ECO_RESULTS)/6_final.spef KDM_SDC=$(SDC_FILE) \
	KDM_LIBS="$(call platform_value,WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)" \
	KDM_REPORT=$(BACK_REPORTS)/rebank_paths.txt \
		openroad -exit -no_init $(PART_DIR)/rebank_paths.tcl > $(BACK_LOGS)/rebank_paths.log 2>&1 \
		|| { tail -20 $(BACK_LOGS)/rebank_paths.log; exit 1; }
	grep -E '^cycle|slack' $(BACK_REPORTS)/rebank_paths.txt

# HAND-OFF
# GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both
# modes
part-handoff: part-gds part-views
	mkdir -p $(HANDOFF)
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/kdm_part.gds
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF)/kdm_part.v
	cp $(ECO_RESULTS)/6_final.spef $(HANDOFF)/kdm_part.spef
	cp $(PART_VIEW_FILES) $(HANDOFF)/
	cp $(KDM_ROOT)/constraints/kdm_part.func.sdc $(KDM_ROOT)/constraints/kdm_part.shift.sdc $(HANDOFF)/
