# Project checks beside sign-off

CHECKS_BUILD := build/checks
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_SRAM_MODELS := $(addprefix $(CHECKS_KIT)/sg13g2_sram/verilog/, \
                      RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                      RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                      RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CHECKS_CELL_MODELS := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECKS_DESIGN := design.json
CHECKS_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECKS_DESIGN))
CHECKS_SIM_TIMEOUT ?= 900
CHECKS_THREADS ?= 4

# Stages and runs in the layout flow's environment
layout_logs = $(LAYOUT_HOME)/$(1)/logs/$(LAYOUT_PLATFORM)/$(1)/base
check_results = $(LAYOUT_HOME)/$(1)/results/$(LAYOUT_PLATFORM)/$(1)/base
latest_stage = $(firstword $(foreach stage,$(2),$(if $(and $(wildcard $(call check_results,$(1))/$(stage).odb),$(wildcard $(call check_results,$(1))/$(stage).sdc)),$(stage))))
check_run = $(call layout_make,$(1)) NUM_CORES=$(CHECKS_THREADS) run RUN_SCRIPT=$(CURDIR)/checks/$(2) RUN_LOG_NAME_STEM=$(3)
flow_loaded = @$(if $(value layout_make),true,echo "FAIL: the layout flow's make fragment is not loaded"; exit 1)

# Reset X check
XCHECK_BUILD := $(CHECKS_BUILD)/xcheck
XCHECK_CASE ?= tests/cases/reset_core
XCHECK_LINES ?= 8
XCHECK_NETLISTS ?= build/scanout_partition/synth.v build/superion_fbc/synth.v
xcheck_sim = timeout $(CHECKS_SIM_TIMEOUT) $(SIM) -f $(1) --timescale 1ns/1ps --top xcheck_tb --threads $(CHECKS_THREADS) \
             +case=$(XCHECK_CASE) +lines=$(XCHECK_LINES)

.PHONY: checks check-selftest check-reset-x check-reset-x-netlist check-reset-x-layout check-reset-x-selftest

checks: check-reset-x check-reset-x-netlist check-reset-x-layout

check-selftest: check-reset-x-selftest

$(XCHECK_BUILD)/rtl.f: $(CHECKS_DESIGN) checks/checks.mk
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(CHECKS_SRAM_MODELS) tb/sg13g2_slgcp_1.sv $(CHECKS_RTL) tb/xcheck_tb.sv > $@

check-reset-x: $(XCHECK_BUILD)/rtl.f
	@echo "== reset X check on the RTL, case $(XCHECK_CASE)"
	set -o pipefail; $(call xcheck_sim,$<) 2>&1 | tee $(XCHECK_BUILD)/rtl.log
	grep -q '^XCHECK PASS$$' $(XCHECK_BUILD)/rtl.log
	! grep -q ' MISS ' $(XCHECK_BUILD)/rtl.log
	@echo "== reset X check on the RTL passed"

# The netlists take the cell models without their timing, and the partition's
# netlist provides the module that the top instantiates four times.
check-reset-x-netlist:
	@echo "== reset X check on the netlists: $(XCHECK_NETLISTS)"
	@for netlist in $(XCHECK_NETLISTS); do \
	  test -s $$netlist || { echo "FAIL: $$netlist is missing, run synthesis first"; exit 1; }; \
	done
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(CHECKS_SRAM_MODELS) $(CHECKS_CELL_MODELS) $(XCHECK_NETLISTS) tb/xcheck_tb.sv \
	  > $(XCHECK_BUILD)/netlist.f
	set -o pipefail; $(call xcheck_sim,$(XCHECK_BUILD)/netlist.f) -nospecify 2>&1 | tee $(XCHECK_BUILD)/netlist.log
	grep -q '^XCHECK PASS$$' $(XCHECK_BUILD)/netlist.log
	! grep -q ' MISS ' $(XCHECK_BUILD)/netlist.log
	@echo "== reset X check on the netlists passed"

# The same run on the netlists that the layout wrote, with scan flops and fill
check-reset-x-layout: $(addprefix check-scan-export-,$(LEVELS))
	$(MAKE) --no-print-directory check-reset-x-netlist \
	  XCHECK_NETLISTS="$(SCAN_BUILD)/scanout_partition.v $(SCAN_BUILD)/superion_fbc.v"

# Take the reset off the gram_req flop in a copy of the GRAM port and expect
# the check to fail on it.
check-reset-x-selftest: $(XCHECK_BUILD)/rtl.f
	@echo "== reset X check on a GRAM port whose gram_req has no reset value"
	mkdir -p $(XCHECK_BUILD)/broken
	sed "/gram_req <= 1'b0;/d" $(filter %/gram_port.sv,$(CHECKS_RTL)) > $(XCHECK_BUILD)/broken/gram_port.sv
	test "$$(diff $(filter %/gram_port.sv,$(CHECKS_RTL)) $(XCHECK_BUILD)/broken/gram_port.sv | grep -c '^<')" -eq 1
	sed 's|^$(filter %/gram_port.sv,$(CHECKS_RTL))$$|$(XCHECK_BUILD)/broken/gram_port.sv|' $< > $(XCHECK_BUILD)/broken/files.f
	grep -q broken/gram_port.sv $(XCHECK_BUILD)/broken/files.f
	if $(call xcheck_sim,$(XCHECK_BUILD)/broken/files.f) > $(XCHECK_BUILD)/broken/run.log 2>&1; then \
	  echo "FAIL: the reset X check passed a broken design"; exit 1; \
	fi
	grep -m 3 ' MISS ' $(XCHECK_BUILD)/broken/run.log
	grep -q ' MISS power-on reset: gram_req is x' $(XCHECK_BUILD)/broken/run.log
	@echo "== the reset X check failed on the broken design, as it should"

# Clock tree check
CLOCK_BUILD := $(CHECKS_BUILD)/clock
CLOCK_STAGES := 6_final 5_route 4_cts
clock_stage = $(call latest_stage,$(1),$(CLOCK_STAGES))

.PHONY: check-clock-tree check-clock-tree-selftest $(addprefix check-clock-arrivals-,$(LEVELS))

checks: check-clock-tree

check-selftest: check-clock-tree-selftest

# Write a level's arrivals from its latest database with a clock tree. A level
# without one, or a run that stops early, leaves no report, and the judge
# fails on that.
$(addprefix check-clock-arrivals-,$(LEVELS)): check-clock-arrivals-%:
	$(flow_loaded)
	mkdir -p $(CLOCK_BUILD)
	rm -f $(CLOCK_BUILD)/$*.txt
	@if [ -z "$(call clock_stage,$*)" ]; then \
	  echo "== $* has no database with a clock tree yet"; \
	else \
	  echo "== clock arrivals of $* at $(call clock_stage,$*)"; \
	  $(call check_run,$*,clock_arrivals.tcl,check_clock) \
	    CHECK_STAGE=$(call clock_stage,$*) CHECK_REPORT=$(CURDIR)/$(CLOCK_BUILD)/$*.txt > $(CLOCK_BUILD)/$*.log 2>&1 \
	    || echo "== the arrivals run of $* failed, see $(CLOCK_BUILD)/$*.log"; \
	  grep '^arrivals:' $(CLOCK_BUILD)/$*.log || true; \
	fi

check-clock-tree: $(addprefix check-clock-arrivals-,$(LEVELS))
	@echo "== flat clock tree of the core domain"
	python3 checks/clock_tree.py --partition $(CLOCK_BUILD)/scanout_partition.txt --top $(CLOCK_BUILD)/superion_fbc.txt

# Feed the judge reports with too much skew, a late SRAM, a cut end and more
check-clock-tree-selftest:
	@echo "== clock tree judge on reports that it must pass or refuse"
	python3 -m pytest -v -p no:cacheprovider checks/test_clock_tree.py

# Flat timing check
FLAT_BUILD := $(CHECKS_BUILD)/flat
FLAT_STAGES ?= 6_final 5_route
FLAT_MODES := func shift
flat_stage = $(call latest_stage,$(1),$(FLAT_STAGES))

.PHONY: check-flat-timing check-flat-timing-selftest
.PHONY: $(addprefix check-flat-export-,$(LEVELS)) $(addprefix check-flat-mode-,$(FLAT_MODES))

checks: check-flat-timing

check-selftest: check-flat-timing-selftest

# Write a level's netlist and SPEF from its latest routed database. A level
# that has none leaves no export, and the judge fails on that.
$(addprefix check-flat-export-,$(LEVELS)): check-flat-export-%:
	$(flow_loaded)
	mkdir -p $(FLAT_BUILD)
	rm -f $(FLAT_BUILD)/$*.v $(FLAT_BUILD)/$*.stage $(FLAT_BUILD)/$**.spef
	@if [ -z "$(call flat_stage,$*)" ]; then \
	  echo "== $* has no database at $(FLAT_STAGES) yet"; \
	else \
	  echo "== netlist and parasitics of $* at $(call flat_stage,$*)"; \
	  $(call check_run,$*,export_level.tcl,check_export) \
	    CHECK_STAGE=$(call flat_stage,$*) CHECK_SPEF=$(CURDIR)/$(FLAT_BUILD)/$*.spef CHECK_NETLIST=$(CURDIR)/$(FLAT_BUILD)/$*.v \
	    > $(FLAT_BUILD)/$*.log 2>&1 || echo "== the export of $* failed, see $(FLAT_BUILD)/$*.log"; \
	  grep '^export:' $(FLAT_BUILD)/$*.log || true; \
	fi

# Time both levels as one design in a mode, at both corners, in the top's environment
$(addprefix check-flat-mode-,$(FLAT_MODES)): check-flat-mode-%: $(addprefix check-flat-export-,$(LEVELS))
	rm -f $(FLAT_BUILD)/$*.txt $(FLAT_BUILD)/$*.txt.*
	@if [ -s $(FLAT_BUILD)/scanout_partition.v ] && [ -s $(FLAT_BUILD)/superion_fbc.v ]; then \
	  echo "== flat timing in $*"; \
	  $(call check_run,superion_fbc,flat_timing.tcl,check_flat_$*) \
	    FLAT_MODE=$* FLAT_FOLDER=$(CURDIR)/$(FLAT_BUILD) FLAT_SDC=$(CURDIR)/flow/superion_fbc/$*.sdc \
	    FLAT_REPORT=$(CURDIR)/$(FLAT_BUILD)/$*.txt > $(FLAT_BUILD)/$*.log 2>&1 \
	    || echo "== the flat run in $* failed, see $(FLAT_BUILD)/$*.log"; \
	  grep '^flat:' $(FLAT_BUILD)/$*.log || true; \
	else \
	  echo "== no flat timing in $*, an export is missing"; \
	fi

check-flat-timing: $(addprefix check-flat-mode-,$(FLAT_MODES))
	@echo "== flat timing across the hierarchy"
	python3 checks/flat_timing.py --folder $(FLAT_BUILD)

check-flat-timing-selftest:
	@echo "== flat timing judge on reports that it must pass or refuse"
	python3 -m pytest -v -p no:cacheprovider checks/test_flat_timing.py

# Scan shift check
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_STAGES ?= 6_final 5_route 4_cts 3_place
SCAN_FLUSH ?= 4096
scan_stage = $(call latest_stage,$(1),$(SCAN_STAGES))
scan_files = +define+FUNCTIONAL $(CHECKS_SRAM_MODELS) $(CHECKS_CELL_MODELS) $(1) checks/scan_shift_tb.sv
scan_sim = timeout $(CHECKS_SIM_TIMEOUT) $(SIM) -f $(1) --timescale 1ns/1ps --top scan_shift_tb --threads $(CHECKS_THREADS) -nospecify +flush=$(SCAN_FLUSH)
scan_judge = python3 checks/scan_chains.py --partition-logs $(call layout_logs,scanout_partition) \
             --top-logs $(call layout_logs,superion_fbc) --bench-log $(1) \
             --partition-config flow/scanout_partition/config.mk --top-config flow/superion_fbc/config.mk

.PHONY: check-scan-shift check-scan-shift-selftest check-scan-shift-cut $(addprefix check-scan-export-,$(LEVELS))

checks: check-scan-shift

check-selftest: check-scan-shift-selftest

# Write a level's stitched netlist from its latest placed database
$(addprefix check-scan-export-,$(LEVELS)): check-scan-export-%:
	$(flow_loaded)
	mkdir -p $(SCAN_BUILD)
	rm -f $(SCAN_BUILD)/$*.v $(SCAN_BUILD)/$*.stage
	@if [ -z "$(call scan_stage,$*)" ]; then \
	  echo "== $* has no stitched database at $(SCAN_STAGES) yet"; \
	else \
	  echo "== stitched netlist of $* at $(call scan_stage,$*)"; \
	  $(call check_run,$*,export_level.tcl,check_export) \
	    CHECK_STAGE=$(call scan_stage,$*) CHECK_SPEF= CHECK_NETLIST=$(CURDIR)/$(SCAN_BUILD)/$*.v \
	    > $(SCAN_BUILD)/$*.log 2>&1 || echo "== the export of $* failed, see $(SCAN_BUILD)/$*.log"; \
	  grep '^export:' $(SCAN_BUILD)/$*.log || true; \
	fi

# Flush every chain of the top and of a partition of its own at once, with the
# kit's cell models and no timing, and compare with the flow's chain report.
check-scan-shift: $(addprefix check-scan-export-,$(LEVELS))
	@echo "== scan shift of both levels"
	@for level in $(LEVELS); do \
	  test -s $(SCAN_BUILD)/$$level.v || { echo "FAIL: no stitched netlist of $$level"; exit 1; }; \
	done
	printf '%s\n' $(call scan_files,$(SCAN_BUILD)/scanout_partition.v $(SCAN_BUILD)/superion_fbc.v) > $(SCAN_BUILD)/files.f
	$(call scan_sim,$(SCAN_BUILD)/files.f) > $(SCAN_BUILD)/run.log 2>&1 || echo "== the shift run failed, see $(SCAN_BUILD)/run.log"
	grep -v '^scan: cycle' $(SCAN_BUILD)/run.log | grep '^scan:\|^SCAN' || true
	$(call scan_judge,$(SCAN_BUILD)/run.log)

# Judge made-up logs
check-scan-shift-selftest:
	@echo "== scan chain judge on logs that it must pass or refuse"
	python3 -m pytest -v -p no:cacheprovider checks/test_scan_chains.py

# Cut one link of a partition chain in a copy of the stitched netlist and
# expect the shift run to fail. This needs a placed partition and top.
check-scan-shift-cut: $(addprefix check-scan-export-,$(LEVELS))
	@echo "== scan shift with one chain link cut"
	mkdir -p $(SCAN_BUILD)/broken
	python3 checks/cut_scan_link.py $(SCAN_BUILD)/scanout_partition.v $(SCAN_BUILD)/broken/scanout_partition.v
	printf '%s\n' $(call scan_files,$(SCAN_BUILD)/broken/scanout_partition.v $(SCAN_BUILD)/superion_fbc.v) > $(SCAN_BUILD)/broken/files.f
	$(call scan_sim,$(SCAN_BUILD)/broken/files.f) > $(SCAN_BUILD)/broken/run.log 2>&1 || true
	if $(call scan_judge,$(SCAN_BUILD)/broken/run.log) > $(SCAN_BUILD)/broken/judge.log; then \
	  cat $(SCAN_BUILD)/broken/judge.log; echo "FAIL: the scan check passed a cut chain"; exit 1; \
	fi
	grep 'MISS' $(SCAN_BUILD)/broken/judge.log
	grep -q 'scanout_partition scan_in\[[01]\] corrupted its pattern' $(SCAN_BUILD)/broken/judge.log
	@echo "== the scan check failed on the cut chain, as it should"

# Self-test of the open-net finder that the layout flow runs on each final DEF
.PHONY: check-open-nets-selftest

check-selftest: check-open-nets-selftest

check-open-nets-selftest:
	python3 checks/test_open_nets.py

# Yield rules on the final layouts of both levels, as the flow's routed
# stages run them
.PHONY: check-yield-rules

checks: check-yield-rules

check-yield-rules:
	@echo "== yield rules on the final layouts of the partition and of the top"
	python3 flow/check_rules.py --lef build/scanout_partition/scanout_partition.lef build/scanout_partition/final.def
	python3 flow/check_rules.py --lef build/scanout_partition/scanout_partition.lef build/superion_fbc/final.def

# Host reset paths into the core domain, which the sign-off crossing check
# does not follow through a register's asynchronous clear
RESET_PATHS_LEFS := $(addprefix --lef ,$(CURDIR)/build/scanout_partition/scanout_partition.lef \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	RM_IHPSG13_1P_256x32_c2_bm_bist.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef))
RESET_PATHS_NETLIST ?= build/superion_fbc/final.v
RESET_PATHS_FIFO := u_recompress.u_host_fifo

.PHONY: check-reset-paths check-reset-paths-selftest

checks: check-reset-paths

check-reset-paths:
	@echo "== host reset paths on $(RESET_PATHS_NETLIST)"
	python3 checks/reset_paths.py $(RESET_PATHS_NETLIST) --source u_host_reset.second_stage $(RESET_PATHS_LEFS)

# Let the catching sync_cell drive the engine in place of the second one, as
# in release 1.2, in a copy of the netlist, and expect the check to fail on
# the engine's state register. It needs the top's layout, so it is not part
# of check-selftest.
check-reset-paths-selftest:
	@echo "== host reset paths with the host reset synchronizer bypassed, which must fail"
	mkdir -p $(CHECKS_BUILD)
	python3 checks/swap_outputs.py $(RESET_PATHS_NETLIST) $(RESET_PATHS_FIFO).u_host_reset_catch.q $(RESET_PATHS_FIFO).u_host_reset_sync.q \
	  --out $(CHECKS_BUILD)/reset_paths_bypass.v
	if python3 checks/reset_paths.py $(CHECKS_BUILD)/reset_paths_bypass.v --source u_host_reset.second_stage $(RESET_PATHS_LEFS) \
	  > $(CHECKS_BUILD)/reset_paths_selftest.log 2>&1; then \
	  cat $(CHECKS_BUILD)/reset_paths_selftest.log; echo "FAIL: the check passed the bypassed synchronizer"; exit 1; fi
	grep -q 'reset_paths: FAIL u_recompress.state' $(CHECKS_BUILD)/reset_paths_selftest.log
	tail -1 $(CHECKS_BUILD)/reset_paths_selftest.log
	@echo "== the check failed the bypassed synchronizer, as it must"
