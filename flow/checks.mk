# The including makefile keeps its own default goal.
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

PYTHON ?= python3
CHECKS_BUILD = build/checks
CHECKS_PART_FINAL = build/kdm_part_eco/results/asap7/kdm_part/base/6_final.v
CHECKS_TOP_FINAL = build/kdm_top_eco/results/asap7/kdm_top/base/6_final.v

.PHONY: scan-shift-part scan-shift-top scan-shift-selftest scan-shift-part-broken four-state four-state-selftest \
	fault-coverage fault-coverage-selftest \
	scan-description scan-description-selftest handoff-manifest mcp-proof mcp-proof-negative

# SCAN SHIFT
# The partition runs in Icarus, so an unknown on a chain shows as X. The top
# holds eight partitions and runs in Verilator, which is two-state.
NETLIST ?= $(CHECKS_PART_FINAL)
TOP_NETLIST ?= $(CHECKS_TOP_FINAL)
PART_NETLIST ?= $(CHECKS_PART_FINAL)
SCAN_PART_SIMULATOR ?= icarus
SCAN_TOP_SIMULATOR ?= verilator

scan-shift-part:
	nice $(PYTHON) scripts/scan_shift/scan_shift.py --level kdm_part --netlist $(NETLIST) \
		--simulator $(SCAN_PART_SIMULATOR) --out $(CHECKS_BUILD)/scan/kdm_part

scan-shift-top:
	nice $(PYTHON) scripts/scan_shift/scan_shift.py --level kdm_top --netlist $(TOP_NETLIST) \
		--netlist $(PART_NETLIST) --simulator $(SCAN_TOP_SIMULATOR) --threads 3 --out $(CHECKS_BUILD)/scan/kdm_top

scan-shift-selftest:
	$(PYTHON) -m pytest -q tests/scripts/test_scan_shift.py

# The same check on a copy of the partition netlist with one link cut must
# fail on exactly one chain.
scan-shift-part-broken:
	mkdir -p $(CHECKS_BUILD)/scan/kdm_part_broken
	$(PYTHON) scripts/scan_shift/cut_link.py $(NETLIST) $(CHECKS_BUILD)/scan/kdm_part_broken/netlist.v
	! nice $(PYTHON) scripts/scan_shift/scan_shift.py --level kdm_part \
		--netlist $(CHECKS_BUILD)/scan/kdm_part_broken/netlist.v --simulator $(SCAN_PART_SIMULATOR) \
		--out $(CHECKS_BUILD)/scan/kdm_part_broken/work
	test "$$(grep -c '^chain.*FAIL' $(CHECKS_BUILD)/scan/kdm_part_broken/work/report.txt)" = 1
	grep -q '^scan shift kdm_part: FAIL' $(CHECKS_BUILD)/scan/kdm_part_broken/work/report.txt

# FOUR-STATE
four-state:
	nice $(PYTHON) scripts/four_state/four_state.py --out $(CHECKS_BUILD)/four_state/rtl

four-state-selftest:
	nice $(PYTHON) scripts/four_state/four_state.py --selftest --out $(CHECKS_BUILD)/four_state/selftest

# SCAN DESCRIPTION
# Each level's chains, traced on its final database, go into the hand-off
# folder. The top's description names each partition chain as one segment
# and reads its length from the partition's own description.
HANDOFF_DIR = build/handoff
SCAN_PART_ODB ?= build/kdm_part_eco/results/asap7/kdm_part/base/6_final.odb
SCAN_TOP_ODB ?= build/kdm_top_eco/results/asap7/kdm_top/base/6_final.odb
SCAN_DESCRIPTION = openroad -python -exit scripts/scan_description.py

scan-description:
	$(SCAN_DESCRIPTION) --level kdm_part --odb $(SCAN_PART_ODB) --out $(HANDOFF_DIR)/kdm_part/kdm_part.scan
	$(SCAN_DESCRIPTION) --level kdm_top --odb $(SCAN_TOP_ODB) --partition $(HANDOFF_DIR)/kdm_part/kdm_part.scan \
		--out $(HANDOFF_DIR)/kdm_top/kdm_top.scan

# The partition netlist is read with the kit's LEF as it is, which must
# pass, and with one link cut, which must fail on exactly one chain, leave
# the cells behind the cut on no chain and write no description. A missing
# database must fail too.
SCAN_LEF_DIR = build/platform/asap7/lef
SCAN_LEFS = $(addprefix --lef $(SCAN_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeram7_64x28.lef)
SCAN_SELFTEST = $(CHECKS_BUILD)/scan_description

scan-description-selftest:
	rm -rf $(SCAN_SELFTEST)
	mkdir -p $(SCAN_SELFTEST)
	$(SCAN_DESCRIPTION) --level kdm_part --netlist $(NETLIST) $(SCAN_LEFS) --out $(SCAN_SELFTEST)/whole.scan \
		> $(SCAN_SELFTEST)/whole.log 2>&1 || { tail -5 $(SCAN_SELFTEST)/whole.log; exit 1; }
	tail -1 $(SCAN_SELFTEST)/whole.log
	$(PYTHON) scripts/scan_shift/cut_link.py $(NETLIST) $(SCAN_SELFTEST)/cut.v
	! $(SCAN_DESCRIPTION) --level kdm_part --netlist $(SCAN_SELFTEST)/cut.v $(SCAN_LEFS) \
		--out $(SCAN_SELFTEST)/cut.scan > $(SCAN_SELFTEST)/cut.log 2>&1
	grep -E '^chain.*FAIL|on no chain|^scan description' $(SCAN_SELFTEST)/cut.log
	test "$$(grep -c '^chain.*FAIL' $(SCAN_SELFTEST)/cut.log)" = 1
	grep -q 'scan cells on no chain' $(SCAN_SELFTEST)/cut.log
	test ! -e $(SCAN_SELFTEST)/cut.scan
	! $(SCAN_DESCRIPTION) --level kdm_part --odb $(SCAN_SELFTEST)/missing.odb --out $(SCAN_SELFTEST)/missing.scan \
		> $(SCAN_SELFTEST)/missing.log 2>&1
	grep 'FAIL, no database' $(SCAN_SELFTEST)/missing.log

# HAND-OFF MANIFEST
# Names the run of each level, for example
#   make handoff-manifest PART_RUN=e02 TOP_RUN=t04
# and fails without them.
PART_RUN ?=
TOP_RUN ?=

handoff-manifest:
	$(PYTHON) scripts/manifest.py --handoff $(HANDOFF_DIR) --run kdm_part=$(PART_RUN) --run kdm_top=$(TOP_RUN) \
		--out $(HANDOFF_DIR)/MANIFEST.txt

# FAULT COVERAGE
# Stuck-at faults of the routed partition under full scan, with the kit's
# slow-corner Liberty functions. The SRAM macros are black boxes.
FAULT_NETLIST ?= $(CHECKS_PART_FINAL)
FAULT_BUILD = $(CHECKS_BUILD)/fault
FAULT_LIB_DIR = build/platform/asap7/lib/NLDM
FAULT_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(FAULT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_*.lib*))
FAULT_MACRO_LIBS = $(FAULT_LIB_DIR)/fakeram7_128x64.lib $(FAULT_LIB_DIR)/fakeram7_64x28.lib
FAULTSIM ?= $(FAULT_BUILD)/faultsim
FAULT_PATTERNS ?= 16384

$(FAULT_BUILD)/faultsim: $(wildcard tools/faultsim/*.cpp tools/faultsim/*.h) tools/faultsim/Makefile
	$(MAKE) --no-print-directory -C tools/faultsim OUT=$(abspath $(FAULT_BUILD))

fault-coverage: $(FAULTSIM)
	test -n "$(FAULT_CELL_LIBS)"
	nice $(FAULTSIM) --netlist $(FAULT_NETLIST) --top kdm_part \
		$(addprefix --liberty ,$(FAULT_CELL_LIBS) $(FAULT_MACRO_LIBS)) \
		--clock core_clk --scan-enable scan_en --hold test_mode=1 \
		--patterns $(FAULT_PATTERNS) --seed 1 --cross-check 1000 \
		--report $(FAULT_BUILD)/kdm_part.txt --faults $(FAULT_BUILD)/kdm_part_faults.txt

# A redundant fault must come out untestable and a testable one detected,
# so that a simulator that detects everything or nothing fails here.
fault-coverage-selftest: $(FAULTSIM)
	test -n "$(FAULT_CELL_LIBS)"
	mkdir -p $(FAULT_BUILD)/selftest
	nice $(FAULTSIM) --netlist tests/cases/fault_small.v --top fault_small \
		$(addprefix --liberty ,$(FAULT_CELL_LIBS)) \
		--clock clk --scan-enable scan_en --hold test_mode=1 --patterns 256 --seed 1 --cross-check 100 \
		--report $(FAULT_BUILD)/selftest/report.txt --faults $(FAULT_BUILD)/selftest/faults.txt
	grep -q '^UT redundant u_bc/Y sa0 ' $(FAULT_BUILD)/selftest/faults.txt
	grep -q '^UT tied u_tie/H sa1 ' $(FAULT_BUILD)/selftest/faults.txt
	grep -q '^D[RS] - u_ab/A sa1 ' $(FAULT_BUILD)/selftest/faults.txt
	grep -q '^D[RS] - u_reg_g/SI sa1 ' $(FAULT_BUILD)/selftest/faults.txt
	grep -q '^spare cells (not in the totals): 6 faults' $(FAULT_BUILD)/selftest/report.txt
	grep -q '^result: complete' $(FAULT_BUILD)/selftest/report.txt

# MULTICYCLE PROOF
# The two-cycle paths of the top's SDC (CLASS-SIZE WRITES) are proved on
# kdm_config by k-induction (tests/formal). The same proof must fail on a
# copy of the block that also captures a command in PORT_SIZE, and sby must
# say PASS or FAIL: an undecided or crashed run fails the target.
MCP_BUILD = $(CHECKS_BUILD)/formal
MCP_CAPTURE = assign capture = (state == PORT_IDLE) & ready & req_sync;
MCP_MUTANT = assign capture = ((state == PORT_IDLE) | (state == PORT_SIZE)) \& ready \& req_sync;

mcp-proof:
	rm -rf $(MCP_BUILD)/proof
	mkdir -p $(MCP_BUILD)/proof
	cp rtl/kdm_sync.sv rtl/kdm_config.sv tests/formal/kdm_config_mcp.sv tests/formal/mcp.sby $(MCP_BUILD)/proof/
	cd $(MCP_BUILD)/proof && sby -f mcp.sby > sby.log 2>&1 || { tail -5 sby.log; exit 1; }
	grep -E 'successful proof|DONE' $(MCP_BUILD)/proof/sby.log
	grep -q 'DONE (PASS, rc=0)' $(MCP_BUILD)/proof/sby.log

mcp-proof-negative:
	rm -rf $(MCP_BUILD)/negative
	mkdir -p $(MCP_BUILD)/negative
	cp rtl/kdm_sync.sv tests/formal/kdm_config_mcp.sv tests/formal/mcp.sby $(MCP_BUILD)/negative/
	grep -qF '$(MCP_CAPTURE)' rtl/kdm_config.sv
	sed 's/$(MCP_CAPTURE)/$(MCP_MUTANT)/' rtl/kdm_config.sv > $(MCP_BUILD)/negative/kdm_config.sv
	! cmp -s rtl/kdm_config.sv $(MCP_BUILD)/negative/kdm_config.sv
	cd $(MCP_BUILD)/negative && { sby -f mcp.sby > sby.log 2>&1; echo $$? > rc; }
	grep -E 'failed assertion|DONE' $(MCP_BUILD)/negative/sby.log
	grep -q 'DONE (FAIL, rc=2)' $(MCP_BUILD)/negative/sby.log
	grep -q 'failed assertion kdm_config_mcp' $(MCP_BUILD)/negative/sby.log

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
