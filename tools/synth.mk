# Synthesis and equivalence with gatesyn and eqcheck

SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_LIB_DIR := $(SYNTH_DIR)/lib
SYNTH_SDC := constraints/bvhb.sdc
SYNTH_SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_THRESHOLDS := LVT RVT
MERGE_WIDTH ?=

# The grade's constraints, and SLVT logic cells beside LVT and RVT
ifeq ($(VARIANT),1200)
SYNTH_SDC := constraints/bvhb_1200/bvhb_1200.sdc
SYNTH_SDC_FILES := $(wildcard constraints/bvhb_1200/*.sdc)
SYNTH_THRESHOLDS := LVT RVT SLVT
endif

# Unzipped copies of the slow corner, LVT and RVT, and the macros
# SLVT registers are banned, so the grade reads no SLVT sequential library.
SYNTH_LIB_SOURCES := $(foreach vt,LVT RVT,$(foreach kind,AO OA SIMPLE INVBUF SEQ,$(wildcard $(LIB_SOURCE_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*))) \
                     $(if $(filter SLVT,$(SYNTH_THRESHOLDS)),$(foreach kind,AO OA SIMPLE INVBUF,$(wildcard $(LIB_SOURCE_DIR)/asap7sc7p5t_$(kind)_SLVT_SS_nldm_*.lib*))) \
                     $(foreach macro,$(MACROS),$(LIB_SOURCE_DIR)/$(macro).lib)
SYNTH_LIBS := $(patsubst %.gz,%,$(addprefix $(SYNTH_LIB_DIR)/,$(notdir $(SYNTH_LIB_SOURCES))))

$(SYNTH_LIB_DIR)/%.lib: $(LIB_SOURCE_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(SYNTH_LIB_DIR)/%.lib: $(LIB_SOURCE_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Hash the synthesis inputs
SYNTH_INPUTS := tools/synth.tcl tools/check_synth_log.sh $(RTL_FILES) $(SYNTH_SDC_FILES) $(SYNTH_LIBS)

$(SYNTH_DIR)/inputs.sha256: FORCE $(if $(filter revb,$(VARIANT)),$(REVB_RTL_STAMP))$(if $(filter revc,$(VARIANT)),$(REVC_RTL_STAMP))$(if $(filter revd,$(VARIANT)),$(REVD_RTL_STAMP))$(if $(filter 512,$(VARIANT)),$(D512_RTL_STAMP)) | $(SYNTH_LIBS)
	$(call content_hash,$@,$(SYNTH_INPUTS),gatesyn $(shell gatesyn --version 2>/dev/null) threads=$(THREADS) width=$(MERGE_WIDTH) rtl=$(RTL_FILES)$(if $(VARIANT), thresholds=$(SYNTH_THRESHOLDS))$(if $(filter 512,$(VARIANT)), macros=$(MACROS)))

# Synthesize, then fail on any constraint that matched nothing or left an endpoint untimed
$(SYNTH_DIR)/bvhb.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: gatesyn on $(words $(RTL_FILES)) RTL files, $(THREADS) threads"
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_MACROS='$(MACROS)' gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_LIB_DIR) $(SYNTH_SDC) $(THREADS) '$(MERGE_WIDTH)' '$(SYNTH_THRESHOLDS)' $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	tools/check_synth_log.sh $(SYNTH_DIR)/synth.log $(SYNTH_DIR)/untimed.txt
	cp $(SYNTH_SDC_FILES) $(SYNTH_DIR)/

.PHONY: synth
synth: $(SYNTH_DIR)/bvhb.v

EQCHECK_DIR := $(BUILD_DIR)/eqcheck
EQUIV_NETLIST ?= $(SYNTH_DIR)/bvhb.v
EQCHECK_BUDGET_S ?= 1800
EQCHECK_REMOVED_PORTS := scan_out

# Slow corner SLVT views too, for netlists that timing repair has touched
EQCHECK_LIB_SOURCES := $(foreach kind,AO OA SIMPLE INVBUF SEQ,$(wildcard $(LIB_SOURCE_DIR)/asap7sc7p5t_$(kind)_SLVT_SS_nldm_*.lib*))
EQCHECK_LIBS := $(SYNTH_LIBS) $(patsubst %.gz,%,$(addprefix $(SYNTH_LIB_DIR)/,$(notdir $(EQCHECK_LIB_SOURCES))))

# Hash the equivalence inputs
EQCHECK_INPUTS := tools/eqcheck/job.yaml.in tools/eqcheck/remove_ports.py $(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages/hints.lec $(EQCHECK_LIBS)

$(EQCHECK_DIR)/inputs.sha256: FORCE | $(EQCHECK_LIBS)
	$(call content_hash,$@,$(EQCHECK_INPUTS),eqcheck $(shell eqcheck --version 2>/dev/null) threads=$(THREADS) budget=$(EQCHECK_BUDGET_S) netlist=$(EQUIV_NETLIST))

# Prove the netlist equal to the RTL with scan shift held off
# eqcheck refuses inputs in its working folder, so they go one folder below.
$(EQCHECK_DIR)/result.txt: $(EQCHECK_DIR)/inputs.sha256 | $(EQUIV_NETLIST)
	rm -rf $(EQCHECK_DIR)/in $(EQCHECK_DIR)/report.json $(EQCHECK_DIR)/eqcheck.log $@
	mkdir -p $(EQCHECK_DIR)/in
	@echo "eqcheck: reference from $(words $(RTL_FILES)) RTL files"
	gatesyn ref --top bvhb $(if $(MERGE_WIDTH),-G MERGE_WIDTH=$(MERGE_WIDTH)) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES)
	$(PYTHON) tools/eqcheck/remove_ports.py $(EQUIV_NETLIST) $(EQCHECK_DIR)/in/netlist.v $(EQCHECK_REMOVED_PORTS)
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	@# Let an x of the RTL take any value where the reference holds one
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/in/ref.findings; then golden_x=dont_care; fi; \
	echo "eqcheck: golden_x $$golden_x"; \
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQCHECK_LIBS),'$(abspath $(lib))',)|; s|,]|]|" \
	  -e "s|@THREADS@|$(THREADS)|; s|@BUDGET@|$(EQCHECK_BUDGET_S)|; s|@GOLDEN_X@|$$golden_x|" tools/eqcheck/job.yaml.in > $(EQCHECK_DIR)/job.yaml
	@echo "eqcheck: $(EQUIV_NETLIST) against the RTL"
	cd $(EQCHECK_DIR) && { eqcheck --config job.yaml; echo "exit $$?" > result.new; } 2>&1 | tail -40
	@if [ "$$(cat $(EQCHECK_DIR)/result.new)" = "exit 0" ]; then mv $(EQCHECK_DIR)/result.new $@; echo "eqcheck: equivalent"; \
	 else cat $(EQCHECK_DIR)/result.new; rm -f $(EQCHECK_DIR)/result.new; echo "eqcheck: not proved equivalent" >&2; exit 1; fi

.PHONY: equivalence
equivalence: $(EQCHECK_DIR)/result.txt
