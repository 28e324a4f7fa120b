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

# eqcheck refuses a path through the build link and inputs in its own folder, so it runs in the real folder with its inputs in in/.
$(addprefix equiv-,$(LEVELS)): equiv-%:
	@echo "== equivalence of $*"
	rm -rf $(SYNTH_WORK)/$*/equiv
	mkdir -p $(SYNTH_WORK)/$*/equiv/in
	$(SYNTH) ref --top $* $(addprefix --lib ,$(REFERENCE_LIBS)) $(if $(filter superion_fbc,$*),--blackbox scanout_partition) \
	  -o $(SYNTH_WORK)/$*/equiv/in/reference.v $(call design_files,$*)
	cp build/$*/synth.v $(SYNTH_WORK)/$*/equiv/in/synth.v
	cp -r $(SYNTH_WORK)/$*/stages $(SYNTH_WORK)/$*/equiv/in/stages
	sed -e 's|@KIT_REF@|$(KIT_REF)|g' tools/equiv/$*.yaml > $(SYNTH_WORK)/$*/equiv/job.yaml
	set -o pipefail; cd $(realpath $(SYNTH_WORK))/$*/equiv && $(EQUIV) --config job.yaml 2>&1 | tee equiv.log
	@echo "== $* is equivalent to its RTL"
