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
# The checks below read copies of the results in work folders of their own.
REVB_ORFS_WORK = $(abspath $(REVB_DIR))/orfs
REVB_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(REVB_ORFS_WORK) FLOW_VARIANT=revb \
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

# Own checks of revision B
# Spare cells are named spare_<column>_<group>_<kind>_<n>, and every check counts them apart.
REVB_SPARES := ^spare_
REVB_ODB := $(REVB_DIR)/$(REVB_NAME).odb
REVB_CHECKS_DIR := build/revb_checks

# Shift through every chain, with the spare flops out of the chains and the core chains balanced
.PHONY: scan-sim-revb
scan-sim-revb:
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(REVB_ODB) SCAN_DIR=build/scan_revb \
	  SCAN_STITCH_REPORT=$(REVB_DIR)/stitch.txt SCAN_SPARES='$(REVB_SPARES)' SCAN_BALANCE=core_clk

# Spare flops and cells stay out of the SLVT share
# The bad case has two of four design cells in SLVT, which six RVT spares would hide.
.PHONY: vt-share-revb
vt-share-revb:
	@mkdir -p $(REVB_CHECKS_DIR)
	@if $(PYTHON) scripts/check_vt_share.py tests/cases/vt_share_over.v > $(REVB_CHECKS_DIR)/vt_share_over.log; then \
	  echo "vt-share-revb: FAIL, tests/cases/vt_share_over.v was not refused"; exit 1; fi
	@echo "vt-share-revb: tests/cases/vt_share_over.v refused, $$(tail -n 1 $(REVB_CHECKS_DIR)/vt_share_over.log)"
	@if $(PYTHON) scripts/check_vt_share.py --spares '$(REVB_SPARES)' tests/cases/vt_share_spares.v > $(REVB_CHECKS_DIR)/vt_share_spares.log; then \
	  echo "vt-share-revb: FAIL, tests/cases/vt_share_spares.v passed with its spares set apart"; exit 1; fi
	@grep -q "^vt-share: FAIL, SLVT is 50.0% of 4 design cells without 6 spares" $(REVB_CHECKS_DIR)/vt_share_spares.log || \
	  { cat $(REVB_CHECKS_DIR)/vt_share_spares.log; echo "vt-share-revb: FAIL, tests/cases/vt_share_spares.v failed for another reason"; exit 1; }
	@echo "vt-share-revb: tests/cases/vt_share_spares.v refused with its spares set apart"
	$(PYTHON) scripts/check_vt_share.py --spares '$(REVB_SPARES)' $(REVB_DIR)/$(REVB_NAME).def

# Banned cells of the netlist, a banned spare refused as a banned design cell is
.PHONY: banned-cells-revb
banned-cells-revb:
	@mkdir -p $(REVB_CHECKS_DIR)
	sed 's/^  DFFHQNx1_ASAP7_75t_R spare_/  DFFHQNx1_ASAP7_75t_SL spare_/' tests/cases/vt_share_spares.v > $(REVB_CHECKS_DIR)/banned_spare.v
	@if $(PYTHON) scripts/count_banned_cells.py --spares '$(REVB_SPARES)' $(REVB_CHECKS_DIR)/banned_spare.v > $(REVB_CHECKS_DIR)/banned_spare.log 2>&1; then \
	  echo "banned-cells-revb: FAIL, an SLVT spare flop passed"; exit 1; fi
	@grep -q "^slvt_sequential  *0  *1 " $(REVB_CHECKS_DIR)/banned_spare.log || \
	  { cat $(REVB_CHECKS_DIR)/banned_spare.log; echo "banned-cells-revb: FAIL, the SLVT spare flop failed for another reason"; exit 1; }
	@echo "banned-cells-revb: an SLVT spare flop was refused"
	$(PYTHON) scripts/count_banned_cells.py --spares '$(REVB_SPARES)' $(REVB_NETLIST)

# At least 99% of the kit-update database's instances at their place
.PHONY: frozen-locations-revb
frozen-locations-revb:
	$(PYTHON) scripts/check_frozen_locations.py --min-kept 99 $(ECO_DEF) $(REVB_DEF)

# Single-cycle loops at the slow corner, on the start and on the final database
# Each is timed with the wires that the ECO extracted from it with the kit update's rules.
# None of revision B's files is a prerequisite, because their rules would start the ECO.
REVB_LOOPS_DIR := build/revb_loops
REVB_LOOPS_RESULTS := $(REVB_LOOPS_DIR)/orfs/results/asap7/bvhb/revb
REVB_ROUTED := $(REVB_ODB) $(REVB_DIR)/$(REVB_NAME).sdc $(REVB_DIR)/$(REVB_NAME)_final.spef
REVB_STARTED := $(REVB_START_ODB) $(REVB_START_SDC) $(REVB_DIR)/$(REVB_NAME)_start.spef

.PHONY: loops-revb loops-revb-selftest revb-loops-results
revb-loops-results:
	@test -n "$(LOOPS_MERGE_WIDTH)" || { echo "loops-revb: FAIL, no merge width found"; exit 1; }
	@for file in $(REVB_ROUTED) $(REVB_STARTED); do \
	  test -f $$file || { echo "loops-revb: FAIL, no $$file"; exit 1; }; done
	mkdir -p $(REVB_LOOPS_RESULTS)
	cp $(REVB_START_ODB) $(REVB_LOOPS_RESULTS)/6_start.odb
	cp $(REVB_START_SDC) $(REVB_LOOPS_RESULTS)/6_start.sdc
	cp $(REVB_DIR)/$(REVB_NAME)_start.spef $(REVB_LOOPS_RESULTS)/6_start.spef
	cp $(REVB_ODB) $(REVB_LOOPS_RESULTS)/6_final.odb
	cp $(REVB_DIR)/$(REVB_NAME).sdc $(REVB_LOOPS_RESULTS)/6_final.sdc
	cp $(REVB_DIR)/$(REVB_NAME)_final.spef $(REVB_LOOPS_RESULTS)/6_final.spef

loops-revb loops-revb-selftest: REVB_ORFS_WORK = $(abspath $(REVB_LOOPS_DIR))/orfs

loops-revb: revb-loops-results
	$(REVB_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_start \
	  LOOPS_STAGE=6_start LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(abspath $(REVB_LOOPS_DIR))/start.tsv
	$(REVB_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_revb \
	  LOOPS_STAGE=6_final LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(abspath $(REVB_LOOPS_DIR))/revb.tsv \
	  LOOPS_MARGIN_PS=0
	@echo "loops-revb: kit-update database"; cat $(REVB_LOOPS_DIR)/start.tsv
	@echo "loops-revb: revision B"; cat $(REVB_LOOPS_DIR)/revb.tsv
	@echo "loops-revb: PASS, every loop and stage output of revision B at 0 ps or more at the slow corner, the worst at" \
	  "$$(awk -F '\t' 'NR > 1 {print $$2}' $(REVB_LOOPS_DIR)/revb.tsv | sort -g | head -n 1) ps"

# Show that the routed report fails a loop below its margin
loops-revb-selftest: revb-loops-results
	mkdir -p $(REVB_LOOPS_DIR)/selftest
	@if $(REVB_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_selftest \
	  LOOPS_STAGE=6_final LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(abspath $(REVB_LOOPS_DIR))/selftest/revb.tsv \
	  LOOPS_MARGIN_PS=1000 > $(REVB_LOOPS_DIR)/selftest/revb.log 2>&1; then \
	  echo "loops-revb-selftest: FAIL, a margin of 1000 ps passed"; exit 1; fi
	@grep -q "^loops: FAIL, .* below the margin of 1000 ps" $(REVB_LOOPS_DIR)/selftest/revb.log || \
	  { tail -n 20 $(REVB_LOOPS_DIR)/selftest/revb.log; echo "loops-revb-selftest: FAIL, the report failed for another reason"; exit 1; }
	@echo "loops-revb-selftest: PASS, a margin of 1000 ps was refused"

# Clock arrivals of the final database, and the skew of its registers
# Spare flops hang on core_clk leaves and are sinks of the tree, but their data pins are
# tied and their outputs open, so they are reported apart and left out of every skew figure.
REVB_CLOCK_DIR := build/revb_clock
REVB_CLOCK_RESULTS := $(REVB_CLOCK_DIR)/orfs/results/asap7/bvhb/revb
REVB_CLOCK_ARRIVALS := $(REVB_CLOCK_DIR)/revb_clock_arrivals.tsv

$(REVB_CLOCK_ARRIVALS): REVB_ORFS_WORK = $(abspath $(REVB_CLOCK_DIR))/orfs
$(REVB_CLOCK_ARRIVALS): $(REVB_ROUTED) flow/report_clock_arrivals.tcl flow/stage_report.tcl flow/clock_arrival.tcl
	mkdir -p $(REVB_CLOCK_RESULTS)
	cp $(REVB_ODB) $(REVB_CLOCK_RESULTS)/6_final.odb
	cp $(REVB_DIR)/$(REVB_NAME).sdc $(REVB_CLOCK_RESULTS)/6_final.sdc
	cp $(REVB_DIR)/$(REVB_NAME)_final.spef $(REVB_CLOCK_RESULTS)/6_final.spef
	$(REVB_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_clock_arrivals.tcl) RUN_LOG_NAME_STEM=clock_arrivals \
	  ARRIVALS_STAGE=6_final ARRIVALS_NAME=revb > $(REVB_CLOCK_DIR)/clock_arrivals.log 2>&1 || \
	  { tail -n 20 $(REVB_CLOCK_DIR)/clock_arrivals.log; exit 1; }
	grep "^stage revb" $(REVB_CLOCK_DIR)/clock_arrivals.log
	cp $(REVB_CLOCK_DIR)/orfs/reports/asap7/bvhb/revb/revb_clock_arrivals.tsv $@

.PHONY: clock-check-revb
clock-check-revb: $(REVB_CLOCK_ARRIVALS)
	$(MAKE) --no-print-directory clock-check clock-check-selftest CLOCK_LAYOUT=$(REVB_CLOCK_ARRIVALS) \
	  CLOCK_ARRIVALS=$(REVB_CLOCK_ARRIVALS) CLOCK_SPARES='$(REVB_SPARES)' CLOCK_SELFTEST_DIR=$(REVB_CLOCK_DIR)/selftest

# Pins in release 1.0's order
.PHONY: pin-order-revb
pin-order-revb:
	$(MAKE) --no-print-directory pin-order pin-order-selftest PIN_ORDER_DEF=$(REVB_DEF) PIN_ORDER_LAYOUT= \
	  PIN_ORDER_DIR=$(REVB_CHECKS_DIR)/pins
