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
script-check:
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
# partition instead (PART_VIEWS=placed).
PART_BACK_MAKE = $(MAKE) --no-print-directory -f flow/kdm_part_back.mk
PART_VIEWS ?= routed
PART_VIEWS_DIR_routed = build/kdm_part/results/asap7/kdm_part/base
PART_VIEWS_DIR_placed = build/kdm_part/placed_views
PART_VIEWS_DIR = $(PART_VIEWS_DIR_$(PART_VIEWS))

part-views: part-views-$(PART_VIEWS)

part-views-routed: part-place
	$(PART_BACK_MAKE) part-gds part-views

part-views-placed: part-place
	$(PART_BACK_MAKE) part-views-placed

top-place: part-views
	$(TOP_MAKE) KDM_PART_VIEWS=$(abspath $(PART_VIEWS_DIR)) top-place top-place-timing

# Every netlist and view of both levels that the flow has written so far
withdrawn-check:
	$(PART_MAKE) part-check-withdrawn
	$(PYTHON) scripts/check_withdrawn_macro.py $(TOP_RESULTS)/1_2_yosys.v \
		build/kdm_part/results/asap7/kdm_part/base/kdm_part.lef \
		$(wildcard build/kdm_part/results/asap7/kdm_part/base/kdm_part_*.lib)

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
	$(SIGNOFF) run signoff/kdm_part.toml --early build/kdm_part/results/asap7/kdm_part/base/3_place.odb \
		--out build/signoff/kdm_part.early
	$(SIGNOFF) run signoff/kdm_top.toml --early build/kdm_top/results/asap7/kdm_top/base/3_place.odb \
		-D part_views=$(PART_VIEWS_DIR) --out build/signoff/kdm_top.early

clean:
	rm -rf build/*
