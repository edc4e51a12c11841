# Hand-off views of the routed block, written with laypnr and openroad and read back with openroad and sta

# Level and its inputs
# The frozen level reads the final stage on the installed platform. The ECO
# level reads the ECO's DEF and GDS (ECO_DEF, ECO_GDS) on the kit update's
# platform (ECO_PLATFORM), all three named in eco.mk, so that its parasitics
# come from the update's extraction rules. The grade (g1200) and the compact
# derivative read their own ECO's DEF and GDS on the same updated platform, and
# are made with GRADE=1200 and VARIANT=compact. Revision B reads its ECO's DEF
# and GDS (REVB_DEF, REVB_GDS, named in revb.mk) on the same updated platform,
# and revision C its metal-only ECO's DEF and GDS in build/revc. Revision D
# reads its own ECO's DEF and GDS on the updated platform, made with VARIANT=revd,
# and the derivative bvhb_512 (d512) likewise, made with VARIANT=512.
VIEWS_LEVELS := frozen eco g1200 compact revb revc revd d512
VIEWS_LEVEL ?= frozen
ifeq ($(filter $(VIEWS_LEVELS),$(VIEWS_LEVEL)),)
$(error views: VIEWS_LEVEL is one of $(VIEWS_LEVELS), not '$(VIEWS_LEVEL)')
endif
VIEWS_DEF_frozen = $(FINAL_DEF)
VIEWS_GDS_frozen = $(FINAL_GDS)
VIEWS_PLATFORM_frozen = $(PLATFORM_DIR)
VIEWS_HINT_frozen := make final
VIEWS_DEF_eco = $(ECO_DEF)
VIEWS_GDS_eco = $(ECO_GDS)
VIEWS_PLATFORM_eco = $(abspath $(ECO_PLATFORM))
VIEWS_HINT_eco := make eco
VIEWS_DEF_g1200 = build/bvhb_1200/eco/bvhb_1200_eco.def
VIEWS_GDS_g1200 = build/bvhb_1200/eco/bvhb_1200_eco.gds
VIEWS_PLATFORM_g1200 = $(abspath build/eco/kit/platform)
VIEWS_HINT_g1200 := make grade-eco
VIEWS_DEF_compact = build/bvhb_compact/eco/bvhb_compact_eco.def
VIEWS_GDS_compact = build/bvhb_compact/eco/bvhb_compact_eco.gds
VIEWS_PLATFORM_compact = $(abspath build/eco/kit/platform)
VIEWS_HINT_compact := make compact-eco
VIEWS_DEF_revb = $(REVB_DEF)
VIEWS_GDS_revb = $(REVB_GDS)
VIEWS_PLATFORM_revb = $(abspath build/eco/kit/platform)
VIEWS_HINT_revb := make revb
VIEWS_DEF_revc = build/revc/bvhb_revc.def
VIEWS_GDS_revc = build/revc/bvhb_revc.gds
VIEWS_PLATFORM_revc = $(abspath build/eco/kit/platform)
VIEWS_HINT_revc := make revc
VIEWS_DEF_revd = build/bvhb_revd/eco/bvhb_revd_eco.def
VIEWS_GDS_revd = build/bvhb_revd/eco/bvhb_revd_eco.gds
VIEWS_PLATFORM_revd = $(abspath build/eco/kit/platform)
VIEWS_HINT_revd := make revd-eco
VIEWS_DEF_d512 = build/bvhb_512/eco/bvhb_512_eco.def
VIEWS_GDS_d512 = build/bvhb_512/eco/bvhb_512_eco.gds
VIEWS_PLATFORM_d512 = $(abspath build/eco/kit/platform)
VIEWS_HINT_d512 := make d512-eco
VIEWS_DEF ?= $(VIEWS_DEF_$(VIEWS_LEVEL))
VIEWS_GDS ?= $(VIEWS_GDS_$(VIEWS_LEVEL))
VIEWS_PLATFORM ?= $(VIEWS_PLATFORM_$(VIEWS_LEVEL))
VIEWS_RCX_RULES ?= $(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_DIR ?= build/views/$(VIEWS_LEVEL)

# Constraints of each mode, as MODE=SDC
# The ECO and the compact derivative keep the frozen block's constraints. Every
# constraint file beside a mode's counts as its source, since the modes source
# the files they share.
VIEWS_MODE_SDC_frozen := func=constraints/bvhb_func.sdc shift=constraints/bvhb_shift.sdc
VIEWS_MODE_SDC_eco := $(VIEWS_MODE_SDC_frozen)
VIEWS_MODE_SDC_g1200 := func=constraints/bvhb_1200/bvhb_1200_func.sdc shift=constraints/bvhb_1200/bvhb_1200_shift.sdc
VIEWS_MODE_SDC_compact := $(VIEWS_MODE_SDC_frozen)
VIEWS_MODE_SDC_revb := $(VIEWS_MODE_SDC_frozen)
VIEWS_MODE_SDC_revc := $(VIEWS_MODE_SDC_frozen)
VIEWS_MODE_SDC_revd := $(VIEWS_MODE_SDC_frozen)
VIEWS_MODE_SDC_d512 := $(VIEWS_MODE_SDC_frozen)
VIEWS_MODE_SDC ?= $(VIEWS_MODE_SDC_$(VIEWS_LEVEL))
VIEWS_MODES := $(foreach pair,$(VIEWS_MODE_SDC),$(firstword $(subst =, ,$(pair))))
views_mode_sdc = $(patsubst $(1)=%,%,$(filter $(1)=%,$(VIEWS_MODE_SDC)))
VIEWS_SDC_SOURCES := $(sort $(wildcard constraints/*.sdc) \
  $(foreach mode,$(VIEWS_MODES),$(wildcard $(dir $(call views_mode_sdc,$(mode)))*.sdc)))

VIEWS_CORNERS := slow typical fast
VIEWS_THREADS ?= 4
VIEWS_TECH_LEF = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sdc/bvhb_$(mode)_$(corner).sdc))

# Constraints of the timing views
VIEWS_MODEL_DIR_frozen := constraints
VIEWS_MODEL_DIR_eco := constraints
VIEWS_MODEL_DIR_g1200 := constraints/bvhb_1200
VIEWS_MODEL_DIR_compact := constraints
VIEWS_MODEL_DIR_revb := constraints
VIEWS_MODEL_DIR_revc := constraints
VIEWS_MODEL_DIR_revd := constraints
VIEWS_MODEL_DIR_d512 := constraints
VIEWS_MODEL_TOP_frozen := bvhb
VIEWS_MODEL_TOP_eco := bvhb
VIEWS_MODEL_TOP_g1200 := bvhb_1200
VIEWS_MODEL_TOP_compact := bvhb
VIEWS_MODEL_TOP_revb := bvhb
VIEWS_MODEL_TOP_revc := bvhb
VIEWS_MODEL_TOP_revd := bvhb
VIEWS_MODEL_TOP_d512 := bvhb
VIEWS_MODEL_DIR := $(VIEWS_MODEL_DIR_$(VIEWS_LEVEL))
VIEWS_MODEL_TOP := $(VIEWS_MODEL_TOP_$(VIEWS_LEVEL))
VIEWS_MODEL_SDC := $(addprefix $(VIEWS_DIR)/model_sdc/$(VIEWS_MODEL_TOP),.sdc _common.sdc _ports.sdc)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bvhb_$(corner).spef)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bvhb_$(corner).lib)
VIEWS := $(VIEWS_DIR)/bvhb.gds $(VIEWS_DIR)/bvhb.lef $(VIEWS_LIBERTY) $(VIEWS_DIR)/bvhb.v \
  $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_DIR)/bvhb_pins.csv

# Libraries and extraction rules of each corner
# ASAP7 has one set of rules, which serves all three corners.
VIEWS_LIBS_slow := SLOW_LIB_FILES
VIEWS_LIBS_typical := TC_NLDM_LIB_FILES MACRO_LIBS
VIEWS_LIBS_fast := FAST_LIB_FILES
VIEWS_RCX_slow ?= $(VIEWS_RCX_RULES)
VIEWS_RCX_typical ?= $(VIEWS_RCX_RULES)
VIEWS_RCX_fast ?= $(VIEWS_RCX_RULES)

# One laypnr session on the level's DEF, with its log in the views folder
VIEWS_RUN = $(ORFS_MAKE) run PLATFORM_DIR=$(VIEWS_PLATFORM) NUM_CORES=$(VIEWS_THREADS) \
  LOG_DIR=$(abspath $(VIEWS_DIR)/logs) RUN_SCRIPT=$(abspath flow/views.tcl) VIEWS_DEF=$(abspath $(VIEWS_DEF))

# One openroad session on the level's DEF, with the flow's settings
VIEWS_OPENROAD_RUN = $(ORFS_MAKE) run OPENROAD_EXE=$(OPENROAD) PLATFORM_DIR=$(VIEWS_PLATFORM) NUM_CORES=$(VIEWS_THREADS) \
  LOG_DIR=$(abspath $(VIEWS_DIR)/check) RUN_SCRIPT=$(abspath flow/views.tcl) VIEWS_DEF=$(abspath $(VIEWS_DEF))

# Read the views back: the abstract in openroad, each timing view in sta
STA ?= $(shell command -v sta)
VIEWS_CHECK = $(PYTHON) scripts/views_check.py --def $(VIEWS_DEF) --tech-lef $(VIEWS_TECH_LEF) \
  --pins $(VIEWS_DIR)/bvhb_pins.csv --openroad $(OPENROAD) --sta $(STA) --threads $(VIEWS_THREADS) \
  $(foreach corner,$(VIEWS_CORNERS),--block $(corner)=$(VIEWS_DIR)/check/block_$(corner).tsv)
VIEWS_CHECK_LIBS = $(foreach corner,$(VIEWS_CORNERS),--lib $(corner)=$(VIEWS_DIR)/bvhb_$(corner).lib)
VIEWS_BLOCK_FIGURES := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/block_$(corner).tsv)

.PHONY: views views-eco views-grade views-compact views-revb views-revc views-revd views-d512 views-inputs views-check views-check-selftest views-sdc-check views-sdc-check-selftest

views: views-check views-check-selftest views-sdc-check views-sdc-check-selftest

views-eco:
	$(MAKE) --no-print-directory views VIEWS_LEVEL=eco

views-grade:
	$(MAKE) --no-print-directory views VIEWS_LEVEL=g1200 GRADE=1200

views-compact:
	$(MAKE) --no-print-directory views VIEWS_LEVEL=compact VARIANT=compact

views-revb:
	$(MAKE) --no-print-directory views VIEWS_LEVEL=revb

views-revc:
	$(MAKE) --no-print-directory views VIEWS_LEVEL=revc

views-revd:
	$(MAKE) --no-print-directory views VIEWS_LEVEL=revd VARIANT=revd

views-d512:
	$(MAKE) --no-print-directory views VIEWS_LEVEL=d512 VARIANT=512

# The views read the level's DEF and GDS and never rebuild them. Neither is a
# prerequisite, because their own rules would start the layout or the ECO. A
# hash of their content stands in for them, so that the views are redone only
# when the layout changes. A missing file stops here with a hint.
views-inputs:
	@for file in $(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_RCX_RULES); do \
	  test -f $$file || { echo "views: $$file is missing, run $(VIEWS_HINT_$(VIEWS_LEVEL)) first" >&2; exit 1; }; \
	done

$(VIEWS_DIR)/inputs.sha256: FORCE | views-inputs
	$(call content_hash,$@,$(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_TECH_LEF) $(sort $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_RCX_$(corner)))),level=$(VIEWS_LEVEL))

# Copy the layout
$(VIEWS_DIR)/bvhb.gds: $(VIEWS_DIR)/inputs.sha256
	cp $(VIEWS_GDS) $@

# Write the netlist
$(VIEWS_DIR)/bvhb.v: $(VIEWS_DIR)/inputs.sha256 flow/views.tcl
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=netlist VIEWS_STEP=netlist VIEWS_OUTPUT=$(abspath $@.raw)
	mv $@.raw $@

# Extract one corner's parasitics
$(VIEWS_DIR)/bvhb_%.spef: $(VIEWS_DIR)/inputs.sha256 flow/views.tcl
	@test -n "$(VIEWS_LIBS_$*)" || { echo "views: no corner named $*" >&2; exit 1; }
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=spef_$* VIEWS_STEP=spef VIEWS_CORNER=$* \
	  VIEWS_RCX_RULES=$(abspath $(VIEWS_RCX_$*)) VIEWS_OUTPUT=$(abspath $@.raw)
	mv $@.raw $@

# Write each mode's constraints at each corner from the routed block
# Each file comes from an openroad session with only its corner loaded, so that
# its reference registers are the ones nearest that corner's mean arrival, as
# in the block's own constraints timed there. The sessions run side by side, at
# most VIEWS_THREADS at once. laypnr's timer keeps the clock gates' rising arc
# with scan_en held at 1 and took a gated register as the shift mode's
# reference, which an OpenSTA session leaves without a rising clock in that
# mode, so every budget counted from it was lost. Files of an earlier hand-off
# that are no mode's and corner's are removed from the folder.
VIEWS_SDC_RUN = $(ORFS_MAKE) run OPENROAD_EXE=$(OPENROAD) PLATFORM_DIR=$(VIEWS_PLATFORM) NUM_CORES=1 \
  LOG_DIR=$(abspath $(VIEWS_DIR)/logs) RUN_SCRIPT=$(abspath flow/views.tcl) VIEWS_DEF=$(abspath $(VIEWS_DEF)) \
  VIEWS_STEP=sdc VIEWS_LEVEL=$(VIEWS_LEVEL)
views_sdc_session = $(VIEWS_SDC_RUN) RUN_LOG_NAME_STEM=sdc_$(1)_$(2) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
  VIEWS_LIB_VARIABLES="$(VIEWS_LIBS_$(2))" VIEWS_SPEF=$(abspath $(VIEWS_DIR)/bvhb_$(2).spef) \
  VIEWS_SDC=$(abspath $(call views_mode_sdc,$(1))) VIEWS_OUTPUT=$(abspath $(VIEWS_DIR)/sdc/bvhb_$(1)_$(2).sdc.raw)
VIEWS_SDC_LOGS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/logs/sdc_$(mode)_$(corner).log))
$(VIEWS_SDC) &: $(VIEWS_SPEF) $(VIEWS_SDC_SOURCES) flow/views.tcl
	mkdir -p $(VIEWS_DIR)/sdc $(VIEWS_DIR)/logs
	rm -f $(VIEWS_DIR)/sdc/* $(VIEWS_SDC_LOGS)
	@echo "views: writing the constraints of $(VIEWS_MODES) at $(VIEWS_CORNERS), $(VIEWS_THREADS) sessions at once, logs $(VIEWS_DIR)/logs/sdc_MODE_CORNER.log"
	running=0; status=0; \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
	  if [ $$running -ge $(VIEWS_THREADS) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	  $(call views_sdc_session,$(mode),$(corner)) > /dev/null 2>&1 & running=$$((running + 1));)) \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	grep -h "^views: " $(VIEWS_SDC_LOGS) || true; exit $$status
	$(foreach file,$(VIEWS_SDC),mv $(file).raw $(file);)

# Write the timing views' constraints without the port drivers
$(VIEWS_DIR)/model_sdc/%.sdc: $(VIEWS_MODEL_DIR)/%.sdc
	mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n set_driving_cell $@; then echo "views: set_driving_cell left in $@" >&2; exit 1; fi

# Write the abstract
# Each view gets its own first line in place of the writer's stamp.
$(VIEWS_DIR)/bvhb.lef: $(VIEWS_DIR)/inputs.sha256 flow/views.tcl
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=lef VIEWS_STEP=lef VIEWS_OUTPUT=$(abspath $@.raw)
	{ echo "# Generated by make views (flow/views.tcl, write_abstract_lef) from the $(VIEWS_LEVEL) DEF"; sed "/^\(#\|\/\*\) generated-by:/d" $@.raw; } > $@
	rm $@.raw

# Write one corner's timing view with that corner's parasitics
$(VIEWS_DIR)/bvhb_%.lib: $(VIEWS_DIR)/bvhb_%.spef $(VIEWS_MODEL_SDC) flow/views.tcl
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=liberty_$* VIEWS_STEP=liberty VIEWS_CORNER=$* \
	  VIEWS_LIB_VARIABLES="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$(abspath $<) \
	  VIEWS_SDC=$(abspath $(VIEWS_DIR)/model_sdc/$(VIEWS_MODEL_TOP).sdc) VIEWS_OUTPUT=$(abspath $@.raw)
	{ echo "/* Generated by make views (flow/views.tcl, write_timing_model) from the $(VIEWS_LEVEL) DEF at the $* corner */"; sed "/^\(#\|\/\*\) generated-by:/d" $@.raw; } > $@
	rm $@.raw

# Write the pin order
$(VIEWS_DIR)/bvhb_pins.csv: $(VIEWS_DIR)/inputs.sha256 scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $(VIEWS_DEF) $@

# Time the routed block at one corner, as the views were written
$(VIEWS_DIR)/check/block_%.tsv: $(VIEWS_DIR)/bvhb_%.spef $(VIEWS_MODEL_SDC) flow/views.tcl
	mkdir -p $(VIEWS_DIR)/check
	$(VIEWS_OPENROAD_RUN) RUN_LOG_NAME_STEM=block_$* VIEWS_STEP=check_block VIEWS_CORNER=$* \
	  VIEWS_LIB_VARIABLES="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$(abspath $<) \
	  VIEWS_SDC=$(abspath $(VIEWS_DIR)/model_sdc/$(VIEWS_MODEL_TOP).sdc) VIEWS_MACROS="$(MACROS)" VIEWS_RESULT=$(abspath $@.new)
	mv $@.new $@

# Read the abstract and the timing views back, and hold each view to the block at its corner
views-check: $(VIEWS) $(VIEWS_BLOCK_FIGURES)
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/bvhb.lef $(VIEWS_CHECK_LIBS) --work $(VIEWS_DIR)/check \
	  2>&1 | tee $(VIEWS_DIR)/check/check.log

# Show that the check refuses swapped corners, an abstract without a pin, and a later clock-to-output
# Each case must fail with its own message: a crash or another failure does not count.
views-check-selftest: $(VIEWS) $(VIEWS_BLOCK_FIGURES)
	mkdir -p $(VIEWS_DIR)/selftest
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/bvhb.lef --work $(VIEWS_DIR)/selftest/swapped \
	  --lib slow=$(VIEWS_DIR)/bvhb_fast.lib --lib typical=$(VIEWS_DIR)/bvhb_typical.lib --lib fast=$(VIEWS_DIR)/bvhb_slow.lib \
	  --case "swapped slow and fast views" --expect "is not below" > $(VIEWS_DIR)/selftest/swapped.log 2>&1 || \
	  { tail -3 $(VIEWS_DIR)/selftest/swapped.log; exit 1; }
	tail -1 $(VIEWS_DIR)/selftest/swapped.log
	awk '/^  PIN node_valid$$/ {skip = 1} !skip {print} skip && /^  END node_valid$$/ {skip = 0}' \
	  $(VIEWS_DIR)/bvhb.lef > $(VIEWS_DIR)/selftest/no_node_valid.lef
	@if cmp -s $(VIEWS_DIR)/bvhb.lef $(VIEWS_DIR)/selftest/no_node_valid.lef; then \
	  echo "views-check-selftest: FAIL, no pin was taken out of the abstract"; exit 1; fi
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/selftest/no_node_valid.lef $(VIEWS_CHECK_LIBS) --work $(VIEWS_DIR)/selftest/no_pin \
	  --case "an abstract without node_valid" --expect "only in the pin order (node_valid)" > $(VIEWS_DIR)/selftest/no_pin.log 2>&1 || \
	  { tail -3 $(VIEWS_DIR)/selftest/no_pin.log; exit 1; }
	tail -1 $(VIEWS_DIR)/selftest/no_pin.log
	$(PYTHON) scripts/views_alter_liberty.py $(VIEWS_DIR)/bvhb_slow.lib node_valid 50 $(VIEWS_DIR)/selftest/late_node_valid.lib
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/bvhb.lef --work $(VIEWS_DIR)/selftest/late \
	  --lib slow=$(VIEWS_DIR)/selftest/late_node_valid.lib --lib typical=$(VIEWS_DIR)/bvhb_typical.lib --lib fast=$(VIEWS_DIR)/bvhb_fast.lib \
	  --case "a slow view with node_valid 50 ps late" --expect "slow node_valid rise clock-to-output: view" > $(VIEWS_DIR)/selftest/late.log 2>&1 || \
	  { tail -3 $(VIEWS_DIR)/selftest/late.log; exit 1; }
	tail -1 $(VIEWS_DIR)/selftest/late.log
	@echo "views-check-selftest: PASS, swapped corners, a missing pin and a late clock-to-output were refused"

# Hold each written SDC to the block's own constraints at its own corner
# Both are timed on the level's netlist and parasitics with the kit's libraries
# of each corner, the block's own constraints in openroad with the kit's LEFs,
# as sign-off times them, and each written file in sta at the corner that it
# was written for. The block's own constraints source the sign-off command's
# helper, which only this reference session reads.
VIEWS_SDC_CORNERS := $(VIEWS_CORNERS)
VIEWS_SDC_CHECK_DIR = $(VIEWS_DIR)/sdc_check
VIEWS_SDC_CHECK = $(PYTHON) scripts/views_sdc_check.py --netlist $(VIEWS_DIR)/bvhb.v --sta $(STA) \
  --threads $(VIEWS_THREADS) --corners "$(VIEWS_SDC_CORNERS)" --block-figures $(VIEWS_SDC_CHECK_DIR)/block.tsv \
  $(foreach corner,$(VIEWS_SDC_CORNERS),--spef $(corner)=$(VIEWS_DIR)/bvhb_$(corner).spef \
    --libraries $(corner)=$(VIEWS_SDC_CHECK_DIR)/libraries_$(corner).txt)
VIEWS_SDC_CHECK_INPUTS = $(VIEWS_DIR)/bvhb.v $(foreach corner,$(VIEWS_SDC_CORNERS),$(VIEWS_DIR)/bvhb_$(corner).spef \
  $(VIEWS_SDC_CHECK_DIR)/libraries_$(corner).txt) $(VIEWS_SDC_CHECK_DIR)/lefs.txt flow/views.tcl scripts/views_sdc_check.py
views_sdc_pairs = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_SDC_CORNERS),--sdc $(mode):$(corner)=$(1)/bvhb_$(mode)_$(corner).sdc))

# List one corner's libraries as the flow names them
$(VIEWS_SDC_CHECK_DIR)/libraries_%.txt: $(VIEWS_DIR)/inputs.sha256
	@test -n "$(VIEWS_LIBS_$*)" || { echo "views: no corner named $*" >&2; exit 1; }
	mkdir -p $(dir $@)
	$(ORFS_MAKE) PLATFORM_DIR=$(VIEWS_PLATFORM) $(addprefix print-,$(VIEWS_LIBS_$*)) \
	  | sed -n 's/^[A-Z_]*: //p' | tr ' ' '\n' | sed '/^$$/d' > $@.new
	@test -s $@.new || { echo "views: no $* libraries listed" >&2; exit 1; }
	mv $@.new $@

# List the LEFs as the flow names them
$(VIEWS_SDC_CHECK_DIR)/lefs.txt: $(VIEWS_DIR)/inputs.sha256
	mkdir -p $(dir $@)
	$(ORFS_MAKE) PLATFORM_DIR=$(VIEWS_PLATFORM) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  | sed -n 's/^[A-Z_]*: //p' | tr ' ' '\n' | sed '/^$$/d' > $@.new
	@test -s $@.new || { echo "views: no LEFs listed" >&2; exit 1; }
	mv $@.new $@

# Time the block with its own constraints
$(VIEWS_SDC_CHECK_DIR)/block.tsv: $(VIEWS_SDC_CHECK_INPUTS) $(VIEWS_SDC_SOURCES)
	$(VIEWS_SDC_CHECK) --work $(VIEWS_SDC_CHECK_DIR)/block --openroad $(OPENROAD) --lefs $(VIEWS_SDC_CHECK_DIR)/lefs.txt \
	  $(foreach mode,$(VIEWS_MODES),--block $(mode)=$(call views_mode_sdc,$(mode))) 2>&1 | tee $(VIEWS_SDC_CHECK_DIR)/block.log

views-sdc-check: $(VIEWS_SDC) $(VIEWS_SDC_CHECK_DIR)/block.tsv
	$(VIEWS_SDC_CHECK) --work $(VIEWS_SDC_CHECK_DIR)/written --folder $(VIEWS_DIR)/sdc \
	  $(call views_sdc_pairs,$(VIEWS_DIR)/sdc) 2>&1 | tee $(VIEWS_SDC_CHECK_DIR)/check.log

# Show that the check refuses copies of the block's constraints, a file without
# its reference registers, a file given for another corner, a file that writes a
# negative zero, and a file whose core_clk reference is its latest register
# Each case must fail with its own message: a crash or another failure does not count.
VIEWS_SDC_SELFTEST_DIR = $(VIEWS_SDC_CHECK_DIR)/selftest
VIEWS_SDC_SELFTEST_MODE = $(firstword $(VIEWS_MODES))
VIEWS_SDC_SELFTEST_FILE = $(VIEWS_DIR)/sdc/bvhb_$(VIEWS_SDC_SELFTEST_MODE)_slow.sdc
views-sdc-check-selftest: $(VIEWS_SDC) $(VIEWS_SDC_CHECK_DIR)/block.tsv
	mkdir -p $(VIEWS_SDC_SELFTEST_DIR)/copied
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_SDC_CORNERS),\
	  cp $(call views_mode_sdc,$(mode)) $(VIEWS_SDC_SELFTEST_DIR)/copied/bvhb_$(mode)_$(corner).sdc;))
	$(VIEWS_SDC_CHECK) --work $(VIEWS_SDC_SELFTEST_DIR)/copied $(call views_sdc_pairs,$(VIEWS_SDC_SELFTEST_DIR)/copied) \
	  --case "copies of the block's own constraints" --expect "runs source (source /opt/signoff/sdc.tcl)" \
	  > $(VIEWS_SDC_SELFTEST_DIR)/copied.log 2>&1 || { tail -3 $(VIEWS_SDC_SELFTEST_DIR)/copied.log; exit 1; }
	tail -1 $(VIEWS_SDC_SELFTEST_DIR)/copied.log
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_SDC_SELFTEST_FILE) > $(VIEWS_SDC_SELFTEST_DIR)/no_reference.sdc
	@if cmp -s $(VIEWS_SDC_SELFTEST_FILE) $(VIEWS_SDC_SELFTEST_DIR)/no_reference.sdc; then \
	  echo "views-sdc-check-selftest: FAIL, no reference register was taken out"; exit 1; fi
	$(VIEWS_SDC_CHECK) --work $(VIEWS_SDC_SELFTEST_DIR)/no_reference \
	  --sdc $(VIEWS_SDC_SELFTEST_MODE):slow=$(VIEWS_SDC_SELFTEST_DIR)/no_reference.sdc \
	  --case "written $(VIEWS_SDC_SELFTEST_MODE) constraints without reference registers" --expect "ps apart, more than" \
	  > $(VIEWS_SDC_SELFTEST_DIR)/no_reference.log 2>&1 || { tail -3 $(VIEWS_SDC_SELFTEST_DIR)/no_reference.log; exit 1; }
	tail -1 $(VIEWS_SDC_SELFTEST_DIR)/no_reference.log
	$(VIEWS_SDC_CHECK) --work $(VIEWS_SDC_SELFTEST_DIR)/other_corner \
	  --sdc $(VIEWS_SDC_SELFTEST_MODE):fast=$(VIEWS_SDC_SELFTEST_FILE) \
	  --case "the slow $(VIEWS_SDC_SELFTEST_MODE) file given as the fast one" --expect "is written for the slow corner" \
	  > $(VIEWS_SDC_SELFTEST_DIR)/other_corner.log 2>&1 || { tail -3 $(VIEWS_SDC_SELFTEST_DIR)/other_corner.log; exit 1; }
	tail -1 $(VIEWS_SDC_SELFTEST_DIR)/other_corner.log
	$(VIEWS_SDC_CHECK) --work $(VIEWS_SDC_SELFTEST_DIR)/negative_zero \
	  --sdc func:slow=tests/cases/views_sdc_negative_zero.sdc \
	  --case "a written func file with a -0.0000 input delay" --expect "writes a negative zero" \
	  > $(VIEWS_SDC_SELFTEST_DIR)/negative_zero.log 2>&1 || { tail -3 $(VIEWS_SDC_SELFTEST_DIR)/negative_zero.log; exit 1; }
	tail -1 $(VIEWS_SDC_SELFTEST_DIR)/negative_zero.log
	@echo "views-sdc-check-selftest: swapping the core_clk reference of $(VIEWS_SDC_SELFTEST_FILE) for the latest register in its heading"
	awk '$$1 == "#" && $$2 == "core_clk" && NF == 6 {reference = $$6} \
	  $$1 == "#" && $$2 == "core_clk" && $$3 == "latest" {latest = $$5} \
	  /^[^#]/ && reference != "" && latest != "" && latest != reference { \
	    while ((at = index($$0, "{" reference "}")) > 0) $$0 = substr($$0, 1, at) latest substr($$0, at + length(reference) + 1) } \
	  {print}' $(VIEWS_SDC_SELFTEST_FILE) > $(VIEWS_SDC_SELFTEST_DIR)/latest_reference.sdc
	@if cmp -s $(VIEWS_SDC_SELFTEST_FILE) $(VIEWS_SDC_SELFTEST_DIR)/latest_reference.sdc; then \
	  echo "views-sdc-check-selftest: FAIL, the core_clk reference register was not swapped"; exit 1; fi
	$(VIEWS_SDC_CHECK) --work $(VIEWS_SDC_SELFTEST_DIR)/latest_reference \
	  --sdc $(VIEWS_SDC_SELFTEST_MODE):slow=$(VIEWS_SDC_SELFTEST_DIR)/latest_reference.sdc \
	  --case "written $(VIEWS_SDC_SELFTEST_MODE) constraints with the latest core_clk register as reference" --expect "ps apart, more than 1.0 ps" \
	  > $(VIEWS_SDC_SELFTEST_DIR)/latest_reference.log 2>&1 || { tail -3 $(VIEWS_SDC_SELFTEST_DIR)/latest_reference.log; exit 1; }
	tail -1 $(VIEWS_SDC_SELFTEST_DIR)/latest_reference.log
	@echo "views-sdc-check-selftest: PASS, copies of the block's constraints, a file without reference registers, a file given for another corner, a file with a negative zero and a file with a late reference were refused"
