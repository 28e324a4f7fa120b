# Team tool commands
SIM          ?= poppy sim
SIM_VERILATE ?= poppy verilate
SYNTH        ?= gatesyn
PNR          ?= laypnr
EQUIV        ?= eqcheck

# Synthesis and equivalence
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_WORK := build/constraints
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
REFERENCE_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
design_json = $(if $(filter superion_fbc,$(1)),design.json,designs/$(1).json)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)))

.PHONY: synth equiv $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS))

equiv: $(addprefix equiv-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%:
	@echo "== synthesis of $*"
	rm -rf $(SYNTH_WORK)/$*/stages
	mkdir -p $(SYNTH_WORK)/$* build/$*
	set -o pipefail; $(SYNTH) tools/synth.tcl $* $(SYNTH_WORK)/$* $(call design_files,$*) 2>&1 | tee $(SYNTH_WORK)/$*/synth.log
	@echo "== wrote build/$*/synth.v"

# Equivalence
EQUIV_LEVELS := $(LEVELS)
equiv_module = $(1)
equiv_work = $(SYNTH_WORK)/$(1)
equiv_netlist = build/$(1)/$(2).v

# The flat top did not decide within an hour, so synthesis keeps the decoder
# lane as a module and each piece is proved alone: the lane, the top with the
# lane and the partitions as boxes, and the flat netlist against the kept one.
EQUIV_UNITS_superion_fbc := decoder_lane
EQUIV_BOXES_superion_fbc := scanout_partition
EQUIV_PROVE = EQUIV="$(EQUIV)" tools/equiv/prove.sh
EQUIV_NETLIST := python3 tools/equiv/netlist.py
equiv_ref = $(SYNTH) ref $(addprefix --lib ,$(REFERENCE_LIBS)) --top $(1) $(2) $(call design_files,$(3))

.PHONY: $(addprefix equiv-,$(EQUIV_LEVELS)) $(addprefix equiv-final-,$(EQUIV_LEVELS)) equiv-selftest

$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%:
	@echo "== equivalence of $*"
	rm -rf $(call equiv_work,$*)/equiv
	mkdir -p $(call equiv_work,$*)/equiv/modules $(call equiv_work,$*)/equiv/$(call equiv_module,$*)/in
	$(EQUIV_NETLIST) split $(call equiv_work,$*)/synth_hier.v $(call equiv_work,$*)/equiv/modules $(call equiv_module,$*) $(EQUIV_UNITS_$*)
	$(call equiv_ref,$(call equiv_module,$*),$(addprefix --blackbox ,$(EQUIV_BOXES_$*) $(EQUIV_UNITS_$*)),$*) -o $(call equiv_work,$*)/equiv/$(call equiv_module,$*)/in/reference.v
	cp $(call equiv_work,$*)/equiv/modules/$(call equiv_module,$*).v $(call equiv_work,$*)/equiv/$(call equiv_module,$*)/in/synth.v
	if grep -q in/stages tools/equiv/$(call equiv_module,$*).yaml; then cp -r $(call equiv_work,$*)/stages $(call equiv_work,$*)/equiv/$(call equiv_module,$*)/in/stages; fi
	$(EQUIV_PROVE) tools/equiv/$(call equiv_module,$*).yaml $(call equiv_work,$*)/equiv/$(call equiv_module,$*)
	for unit in $(EQUIV_UNITS_$*); do \
	  mkdir -p $(call equiv_work,$*)/equiv/$$unit/in && \
	  $(call equiv_ref,$$unit,,$*) -o $(call equiv_work,$*)/equiv/$$unit/in/reference.v && \
	  cp $(call equiv_work,$*)/equiv/modules/$$unit.v $(call equiv_work,$*)/equiv/$$unit/in/synth.v && \
	  $(EQUIV_PROVE) tools/equiv/$$unit.yaml $(call equiv_work,$*)/equiv/$$unit || exit 1; \
	done
	$(if $(EQUIV_UNITS_$*),$(MAKE) --no-print-directory equiv-flat-$*,cmp $(call equiv_work,$*)/synth_hier.v $(call equiv_netlist,$*,synth))
	@echo "== $* is equivalent to its RTL"

# The layout reads the flat netlist, which must equal the kept one cell for cell.
equiv-flat-%:
	rm -rf $(call equiv_work,$*)/equiv/flat
	mkdir -p $(call equiv_work,$*)/equiv/flat/in
	$(EQUIV_NETLIST) boxes $(call equiv_work,$*)/equiv/$(call equiv_module,$*)/in/reference.v.boxes $(call equiv_work,$*)/synth_hier.v $(call equiv_work,$*)/equiv/flat/in/boxes.v
	cp $(call equiv_work,$*)/synth_hier.v $(call equiv_work,$*)/equiv/flat/in/golden.v
	cp $(call equiv_netlist,$*,synth) $(call equiv_work,$*)/equiv/flat/in/candidate.v
	$(EQUIV_PROVE) tools/equiv/gates_$(call equiv_module,$*).yaml $(call equiv_work,$*)/equiv/flat

# Routed netlists, with the scan chains shifting never and their outputs taken off
equiv-final-scanout_partition:
	@echo "== equivalence of the final scanout_partition"
	rm -rf $(SYNTH_WORK)/scanout_partition/equiv_final
	mkdir -p $(SYNTH_WORK)/scanout_partition/equiv_final/in
	$(call equiv_ref,scanout_partition,--remove-port scan_out,scanout_partition) -o $(SYNTH_WORK)/scanout_partition/equiv_final/in/reference.v
	$(EQUIV_NETLIST) drop-ports build/scanout_partition/final.v $(SYNTH_WORK)/scanout_partition/equiv_final/in/final.v scanout_partition scan_out
	$(EQUIV_PROVE) tools/equiv/final_scanout_partition.yaml $(SYNTH_WORK)/scanout_partition/equiv_final
	@echo "== the final scanout_partition is equivalent to its RTL"

# The top's routed netlist is proved against the kept netlist, which
# equiv-superion_fbc proves against the RTL.
equiv-final-superion_fbc: equiv-final-%:
	@echo "== equivalence of the final $*"
	rm -rf $(call equiv_work,$*)/equiv_final
	mkdir -p $(call equiv_work,$*)/equiv_final/in
	$(call equiv_ref,superion_fbc,--blackbox scanout_partition,$*) -o $(call equiv_work,$*)/equiv_final/reference.v
	cp $(call equiv_work,$*)/equiv_final/reference.v.boxes $(call equiv_work,$*)/equiv_final/in/boxes.v
	$(EQUIV_NETLIST) drop-ports $(call equiv_work,$*)/synth_hier.v $(call equiv_work,$*)/equiv_final/in/golden.v superion_fbc scan_out
	$(EQUIV_NETLIST) drop-ports $(call equiv_netlist,$*,final) $(call equiv_work,$*)/equiv_final/in/candidate.v superion_fbc scan_out
	$(EQUIV_PROVE) tools/equiv/gates_superion_fbc.yaml $(call equiv_work,$*)/equiv_final
	@echo "== the final $* is equivalent to its RTL"

# Break one gate at an output of each kind of netlist and expect the check to
# find the difference (exit 1). Needs both levels synthesized.
SELFTEST := $(SYNTH_WORK)/selftest

equiv-selftest:
	@echo "== equivalence self-test"
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)/modules $(SELFTEST)/scanout_partition/in $(SELFTEST)/superion_fbc/in $(SELFTEST)/decoder_lane/in $(SELFTEST)/flat/in
	$(EQUIV_NETLIST) split $(SYNTH_WORK)/superion_fbc/synth_hier.v $(SELFTEST)/modules superion_fbc decoder_lane

	@echo "== broken partition against its RTL"
	$(call equiv_ref,scanout_partition,,scanout_partition) -o $(SELFTEST)/scanout_partition/in/reference.v
	$(EQUIV_NETLIST) swap-gate build/scanout_partition/synth.v $(SELFTEST)/scanout_partition/in/synth.v scanout_partition --avoid scan_out
	cp -r $(SYNTH_WORK)/scanout_partition/stages $(SELFTEST)/scanout_partition/in/stages
	$(EQUIV_PROVE) tools/equiv/scanout_partition.yaml $(SELFTEST)/scanout_partition 1

	@echo "== broken top against its RTL"
	$(call equiv_ref,superion_fbc,--blackbox scanout_partition --blackbox decoder_lane,superion_fbc) -o $(SELFTEST)/superion_fbc/in/reference.v
	$(EQUIV_NETLIST) swap-gate $(SELFTEST)/modules/superion_fbc.v $(SELFTEST)/superion_fbc/in/synth.v superion_fbc --avoid scan_out
	$(EQUIV_PROVE) tools/equiv/superion_fbc.yaml $(SELFTEST)/superion_fbc 1

	@echo "== broken decoder lane against its RTL"
	$(call equiv_ref,decoder_lane,,superion_fbc) -o $(SELFTEST)/decoder_lane/in/reference.v
	$(EQUIV_NETLIST) swap-gate $(SELFTEST)/modules/decoder_lane.v $(SELFTEST)/decoder_lane/in/synth.v decoder_lane
	$(EQUIV_PROVE) tools/equiv/decoder_lane.yaml $(SELFTEST)/decoder_lane 1

	@echo "== broken flat top against the kept netlist"
	$(EQUIV_NETLIST) boxes $(SELFTEST)/superion_fbc/in/reference.v.boxes $(SYNTH_WORK)/superion_fbc/synth_hier.v $(SELFTEST)/flat/in/boxes.v
	cp $(SYNTH_WORK)/superion_fbc/synth_hier.v $(SELFTEST)/flat/in/golden.v
	$(EQUIV_NETLIST) swap-gate build/superion_fbc/synth.v $(SELFTEST)/flat/in/candidate.v superion_fbc --avoid scan_out
	$(EQUIV_PROVE) tools/equiv/gates_superion_fbc.yaml $(SELFTEST)/flat 1
	@echo "== every broken netlist was refused"
