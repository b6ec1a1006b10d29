# Kahawai-DM

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS = kdm_part kdm_top
PART_MAKE = $(MAKE) --no-print-directory -f flow/kdm_part.mk
TOP_MAKE = $(MAKE) --no-print-directory -f flow/kdm_top/flow.mk
TOP_RESULTS = build/kdm_top/results/asap7/kdm_top/base

PHONY_EXTRA = arith-check
.PHONY: $(PHONY_EXTRA) test model-check script-check bench early part-place top-place part-views \
	floorplan-check withdrawn-check signoff views clean \
	part-views-routed part-views-placed

# CI SET
# The README's test command. Each step is one line of the summary.
test:
	.ci/steps

# MODEL
model-check:
	$(PYTHON) -m pytest -q tests/model

# OWN SCRIPTS
# The scan shift tests read the cells' Verilog models of the run-time kit.
script-check:
	$(PART_MAKE) part-platform
	$(PYTHON) -m pytest -q tests/scripts
	$(PART_MAKE) part-check-withdrawn-selftest

# LANE ARITHMETIC
arith-check:
	$(MAKE) --no-print-directory -C tests/arith check
	$(MAKE) --no-print-directory -C tests/arith negative

# FUNCTION
bench:
	for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j 4 \
			--out build/signoff/$$level.function || exit 1; \
	done

# FLOW
part-place:
	$(PART_MAKE) part-place

# The top is built on the partition's abstract and its Liberty views, written
# from the routed partition. CI places the top on views of the placed
# partition instead (PART_VIEWS_FROM=placed).
PART_BACK_MAKE = $(MAKE) --no-print-directory -f flow/kdm_part_back.mk
PART_VIEWS_FROM ?= routed
PART_VIEWS_DIR_routed = build/kdm_part/results/asap7/kdm_part/base
PART_VIEWS_DIR_placed = build/kdm_part/placed_views
PART_VIEWS_DIR = $(PART_VIEWS_DIR_$(PART_VIEWS_FROM))

part-views: part-views-$(PART_VIEWS_FROM)

part-views-routed: part-place
	$(PART_BACK_MAKE) part-gds part-views

part-views-placed: part-place
	$(PART_BACK_MAKE) part-views-placed

top-place: part-views
	$(TOP_MAKE) KDM_PART_VIEWS=$(abspath $(PART_VIEWS_DIR)) top-place top-place-timing

# Every netlist, view and layout of both levels that the flow has written so far
PART_BACK_RESULTS = build/kdm_part_eco/results/asap7/kdm_part/base
TOP_BACK_RESULTS = build/kdm_top_eco/results/asap7/kdm_top/base
withdrawn-check:
	$(PART_MAKE) part-check-withdrawn
	$(PYTHON) scripts/check_withdrawn_macro.py $(TOP_RESULTS)/1_2_yosys.v \
		$(wildcard $(PART_VIEWS_DIR)/kdm_part.lef $(PART_VIEWS_DIR)/kdm_part_*.lib)

# On the final layouts every file is named, so that a missing one fails.
withdrawn-check-final:
	$(PART_MAKE) part-check-withdrawn
	$(PYTHON) scripts/check_withdrawn_macro.py $(TOP_RESULTS)/1_2_yosys.v \
		$(PART_BACK_RESULTS)/kdm_part.lef $(PART_BACK_RESULTS)/kdm_part_slow.lib \
		$(PART_BACK_RESULTS)/kdm_part_typ.lib $(PART_BACK_RESULTS)/kdm_part_fast.lib \
		$(PART_BACK_RESULTS)/6_final.v $(PART_BACK_RESULTS)/6_final.def $(PART_BACK_RESULTS)/6_final.gds \
		$(TOP_BACK_RESULTS)/kdm_top.lef $(TOP_BACK_RESULTS)/kdm_top_slow.lib \
		$(TOP_BACK_RESULTS)/kdm_top_typ.lib $(TOP_BACK_RESULTS)/kdm_top_fast.lib \
		$(TOP_BACK_RESULTS)/6_final.v $(TOP_BACK_RESULTS)/6_final.def $(TOP_BACK_RESULTS)/6_final.gds

# The partition's chains are stitched on a copy of the placed database, the
# first step of its back end.
floorplan-check: part-place
	$(PART_BACK_MAKE) part-stitch
	$(PYTHON) scripts/check_floorplan.py build/kdm_part_back/results/asap7/kdm_part/base/3_place.odb \
		--level kdm_part

# The checks below read the placed top as it stands. ORFS reruns the top from
# synthesis whenever its make is called, so they do not call it again.
top-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py $(TOP_RESULTS)/3_place.odb --config flow/kdm_top/config.mk

# CONSTRAINTS BEFORE ROUTING
early:
	$(PART_BACK_MAKE) part-stitch
	$(SIGNOFF) run signoff/kdm_part.toml --early build/kdm_part_back/results/asap7/kdm_part/base/3_place.odb \
		--out build/signoff/kdm_part.early
	$(SIGNOFF) run signoff/kdm_top.toml --early build/kdm_top/results/asap7/kdm_top/base/3_place.odb \
		-D part_views=$(PART_VIEWS_DIR) --out build/signoff/kdm_top.early

# BACK END AND HAND-OFF VIEWS
# Both levels to GDS, the top on the routed partition's views. build/handoff
# then holds each level's GDS, LEF (partition), Liberty at SS, TT and FF
# (partition), netlist, SPEF and the SDC of both modes.
TOP_BACK_MAKE = $(MAKE) --no-print-directory -f flow/kdm_top/back.mk

part-gds: part-place
	$(PART_BACK_MAKE) part-gds

top-gds: top-place
	$(TOP_BACK_MAKE) KDM_PART_VIEWS=$(abspath $(PART_VIEWS_DIR)) top-gds

# The manifest names the run of each level's layout.
PART_RUN ?= p11
TOP_RUN ?= t30

views: top-gds
	$(PART_BACK_MAKE) part-handoff
	$(TOP_BACK_MAKE) KDM_PART_VIEWS=$(abspath $(PART_VIEWS_DIR)) top-handoff
	$(MAKE) --no-print-directory scan-description
	$(MAKE) --no-print-directory handoff-manifest PART_RUN=$(PART_RUN) TOP_RUN=$(TOP_RUN)

# SIGN-OFF
# Every check of the signoff command on both levels in both modes, then the
# project's own checks. Each runs even when one before it has failed, and
# the last line counts the failures.
SIGNOFF_STEPS = signoff-part top-bumps signoff-top withdrawn-check-final routed-floorplan-check vt-share ir-sum \
	flat-timing view-check top-view-check port-skew fault-coverage scan-shift-part scan-shift-top four-state mcp-proof own-negative
.PHONY: signoff-part signoff-top top-bumps own-negative $(SIGNOFF_STEPS)

signoff: views
	@failed=0; for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAIL $$step"; }; \
	done; echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; test $$failed -eq 0

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=

signoff-part:
	$(SIGNOFF) run signoff/kdm_part.toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/kdm_part

# The top's IR analysis feeds its grid at the bumps' points on the M9
# straps (signoff/kdm_top.bumps.toml, generated and committed).
top-bumps:
	openroad -python -exit signoff/bump_sources.py $(TOP_BACK_RESULTS)/6_final.odb signoff/kdm_top.bumps.toml

signoff-top:
	$(SIGNOFF) run signoff/kdm_top.toml -j 8 -D part_views=$(PART_VIEWS_DIR) $(SIGNOFF_ARGS) \
		--out build/signoff/kdm_top

# Each own check is seen to fail on a bad input.
own-negative: scan-shift-part-broken scan-shift-selftest four-state-selftest own-checks-selftest \
	flat-timing-negative view-check-negative scan-description-selftest fault-coverage-selftest mcp-proof-negative \
	top-view-check-negative port-skew-negative

clean:
	rm -rf build/*

# OWN CHECKS
include flow/checks.mk
include flow/signoff_checks.mk
