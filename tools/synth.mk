# Synthesis and equivalence with gatesyn and eqcheck

SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_LIB_DIR := $(SYNTH_DIR)/lib
SYNTH_SDC := constraints/bvhb.sdc
SYNTH_SDC_FILES := $(wildcard constraints/*.sdc)
MERGE_WIDTH ?=

# Unzipped copies of the slow corner, LVT and RVT, and the macros
SYNTH_LIB_SOURCES := $(foreach vt,LVT RVT,$(foreach kind,AO OA SIMPLE INVBUF SEQ,$(wildcard $(LIB_SOURCE_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*))) \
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

$(SYNTH_DIR)/inputs.sha256: FORCE | $(SYNTH_LIBS)
	$(call content_hash,$@,$(SYNTH_INPUTS),gatesyn $(shell gatesyn --version 2>/dev/null) threads=$(THREADS) width=$(MERGE_WIDTH) rtl=$(RTL_FILES))

# Synthesize, then fail on any constraint that matched nothing or left an endpoint untimed
$(SYNTH_DIR)/bvhb.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: gatesyn on $(words $(RTL_FILES)) RTL files, $(THREADS) threads"
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_LIB_DIR) $(SYNTH_SDC) $(THREADS) '$(MERGE_WIDTH)' $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	tools/check_synth_log.sh $(SYNTH_DIR)/synth.log $(SYNTH_DIR)/untimed.txt
	cp $(SYNTH_SDC_FILES) $(SYNTH_DIR)/

.PHONY: synth
synth: $(SYNTH_DIR)/bvhb.v
