# Revision B ECO on the kit-update database, with laypnr

REVB_DIR ?= build/revb
REVB_NAME := bvhb_revb
REVB_THREADS ?= 4
REVB_SPARE_CLOCK ?= leaf
REVB_START_ODB := $(ECO_DIR)/$(ECO_NAME).odb
REVB_START_SDC := $(ECO_DIR)/$(ECO_NAME).sdc
REVB_SYNTH := build/bvhb_revb/synth/bvhb.v
REVB_RELEASED_SYNTH := build/bvhb/synth/bvhb.v
REVB_PATCH := $(REVB_DIR)/patch.tcl
REVB_REPORT := $(REVB_DIR)/$(REVB_NAME)_report.tsv
REVB_DEF := $(REVB_DIR)/$(REVB_NAME).def
REVB_NETLIST := $(REVB_DIR)/$(REVB_NAME).v
REVB_GDS := $(REVB_DIR)/$(REVB_NAME).gds
REVB_RESULTS := $(REVB_DIR)/orfs/results/asap7/bvhb/revb
REVB_SETTINGS := REVB_SPARE_PITCH_UM=28 REVB_SPARE_GROUPS=40 REVB_SPARE_MIN_CELLS=100 REVB_SPARE_CLOCK=$(REVB_SPARE_CLOCK) \
  REVB_SETUP_MARGIN=5 REVB_HOLD_MARGIN=5

# Both netlists come from synthesis with the block's settings
.PHONY: revb-synth
revb-synth:
	$(MAKE) --no-print-directory synth VARIANT=revb
	$(MAKE) --no-print-directory synth

# List the cones that the patch changes, by the functions of the two netlists
REVB_LIBERTY = $(sort $(wildcard build/bvhb_revb/synth/lib/asap7sc7p5t_*.lib))

$(REVB_DIR)/patch_inputs.sha256: FORCE revb-synth
	$(call content_hash,$@,scripts/revb_patch.py $(REVB_RELEASED_SYNTH) $(REVB_SYNTH),)

$(REVB_PATCH): $(REVB_DIR)/patch_inputs.sha256
	$(PYTHON) scripts/revb_patch.py $(REVB_RELEASED_SYNTH) $(REVB_SYNTH) $@.new --keep-name 'u_revision' \
	  $(addprefix --liberty ,$(REVB_LIBERTY)) | tee $(REVB_DIR)/patch.log
	mv $@.new $@

# The flow on the kit update's platform copy, in the ECO's own work folder
REVB_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(REVB_DIR))/orfs FLOW_VARIANT=revb \
  OPENROAD_EXE=$(LAYPNR) PLATFORM_DIR=$(abspath $(ECO_PLATFORM)) NUM_CORES=$(REVB_THREADS)

# Run the ECO on the kit-update database, then stream its GDS
$(REVB_DIR)/inputs.sha256: FORCE $(REVB_PATCH) $(ECO_KIT)
	$(call content_hash,$@,$(REVB_START_ODB) $(REVB_START_SDC) $(REVB_PATCH) flow/revb.tcl flow/config.mk \
	  $(wildcard constraints/*.sdc) $(ECO_KIT_DIR)/dont_use.txt,$(LAYPNR_VERSION) threads=$(REVB_THREADS) $(REVB_SETTINGS))

$(REVB_REPORT): $(REVB_DIR)/inputs.sha256
	@test -f $(REVB_START_ODB) || { echo "revb: no kit-update database $(REVB_START_ODB); make eco first" >&2; exit 1; }
	@echo "revb: laypnr on $(REVB_START_ODB), $(REVB_THREADS) threads"
	rm -rf $(REVB_DIR)/orfs $(REVB_REPORT) $(REVB_GDS)
	$(REVB_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/revb.tcl) RUN_LOG_NAME_STEM=revb \
	  REVB_START_ODB=$(abspath $(REVB_START_ODB)) REVB_START_SDC=$(abspath $(REVB_START_SDC)) \
	  REVB_PATCH=$(abspath $(REVB_PATCH)) REVB_SDC=$(abspath constraints/bvhb.sdc) \
	  REVB_DIR=$(abspath $(REVB_DIR)) REVB_NAME=$(REVB_NAME) REVB_DONT_USE=$(abspath $(ECO_KIT_DIR)/dont_use.txt) \
	  $(REVB_SETTINGS)
	cp $(REVB_DIR)/orfs/logs/asap7/bvhb/revb/revb.log $(REVB_DIR)/revb.log
	@test -f $(REVB_REPORT) || { echo "revb: no report written, see $(REVB_DIR)/revb.log" >&2; exit 1; }
	cat $(REVB_REPORT)

$(REVB_DEF) $(REVB_NETLIST): $(REVB_REPORT)
	@test -f $@ || { echo "revb: $@ was not written" >&2; exit 1; }

$(REVB_GDS): $(REVB_REPORT)
	mkdir -p $(REVB_RESULTS)
	cp $(REVB_DEF) $(REVB_RESULTS)/6_final.def
	$(REVB_ORFS_MAKE) do-gds
	cp $(REVB_RESULTS)/6_final.gds $@

.PHONY: revb revb-patch
revb-patch: $(REVB_PATCH)
revb: $(REVB_GDS)
