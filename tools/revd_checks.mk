# Own checks of revision D, with laypnr and poppy

# Revision D's routed results, after its ECO stage
# The checks read the ECO's results and never start the layout, so no result is a prerequisite.
REVD_ODB := $(REVD_ECO).odb
REVD_SDC := $(REVD_ECO).sdc
REVD_SPEF := $(REVD_ECO)_eco.spef
REVD_DEF := $(REVD_ECO).def
REVD_NETLIST := $(REVD_ECO).v
REVD_SPARES := ^spare_
REVD_CHECKS_DIR ?= build/revd_checks
REVD_CHECK_THREADS ?= 4

# Stop on a missing result of the layout
# Arguments: check name, files
define revd_need
	@for file in $(2); do test -f $$file || { echo "$(1): FAIL, no $$file"; exit 1; }; done
endef

# The flow on the kit update's platform copy, in a work folder given for each check
revd_check_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config_revd.mk) WORK_HOME=$(abspath $(1)) FLOW_VARIANT=revd \
  OPENROAD_EXE=$(LAYPNR) PLATFORM_DIR=$(abspath $(ECO_PLATFORM)) NUM_CORES=$(REVD_CHECK_THREADS)

# Copy the routed database, its constraints and its parasitics into a check's results
# Arguments: results folder
define revd_stage
	mkdir -p $(1)
	cp $(REVD_ODB) $(1)/6_final.odb
	cp $(REVD_SDC) $(1)/6_final.sdc
	cp $(REVD_SPEF) $(1)/6_final.spef
endef

# Shift through every chain, with the spare flops out of them
REVD_SCAN_DIR ?= build/scan_revd
REVD_SCAN_NETLIST := $(REVD_SCAN_DIR)/bvhb_placed.v
REVD_STITCH_REPORT := build/bvhb_revd/place/hooks.txt

$(REVD_SCAN_DIR)/inputs.sha256: FORCE
	$(call revd_need,scan-sim-revd,$(REVD_ODB) $(REVD_STITCH_REPORT))
	$(call content_hash,$@,$(REVD_ODB) tests/scan/write_netlist.tcl,$(LAYPNR_VERSION))

$(REVD_SCAN_NETLIST): $(REVD_SCAN_DIR)/inputs.sha256
	@test -n "$(LAYPNR)" || { echo "scan-sim-revd: FAIL, laypnr not found"; exit 1; }
	@echo "scan-sim-revd: netlist of $(REVD_ODB)"
	SCAN_DB=$(abspath $(REVD_ODB)) SCAN_NETLIST=$(abspath $@.new) \
	  $(LAYPNR) -exit -no_splash -threads $(REVD_CHECK_THREADS) tests/scan/write_netlist.tcl
	mv $@.new $@

.PHONY: scan-sim-revd
scan-sim-revd: $(REVD_SCAN_NETLIST)
	SIM_THREADS=$(REVD_CHECK_THREADS) SCAN_SPARES='$(REVD_SPARES)' SCAN_BALANCE=core_clk \
	  tests/scan/run.sh $(REVD_SCAN_NETLIST) $(REVD_STITCH_REPORT) $(REVD_SCAN_DIR)

# Single-cycle loops and clock gate enables at the slow corner
# Revision D is built on the updated kit, so its loops need no margin for a later
# update and are held to 0 ps, as revisions B and C are.
REVD_LOOPS_MARGIN_PS ?= 0
REVD_LOOPS_DIR := $(REVD_CHECKS_DIR)/loops
REVD_LOOPS_RESULTS := $(REVD_LOOPS_DIR)/orfs/results/asap7/bvhb/revd
REVD_ENABLES_MARGIN_PS ?= 20

.PHONY: loops-revd loops-revd-selftest enables-revd enables-revd-selftest revd-loops-results
revd-loops-results:
	@test -n "$(LOOPS_MERGE_WIDTH)" || { echo "loops-revd: FAIL, no merge width found"; exit 1; }
	$(call revd_need,loops-revd,$(REVD_ODB) $(REVD_SDC) $(REVD_SPEF))
	$(call revd_stage,$(REVD_LOOPS_RESULTS))

loops-revd: revd-loops-results
	$(call revd_check_flow,$(REVD_LOOPS_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_revd \
	  LOOPS_STAGE=6_final LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(abspath $(REVD_LOOPS_DIR))/revd.tsv \
	  LOOPS_MARGIN_PS=$(REVD_LOOPS_MARGIN_PS)
	@echo "loops-revd: revision D"; cat $(REVD_LOOPS_DIR)/revd.tsv
	@echo "loops-revd: PASS, every loop and stage output at $(REVD_LOOPS_MARGIN_PS) ps or more at the slow corner, the worst at" \
	  "$$(awk -F '\t' 'NR > 1 {print $$2}' $(REVD_LOOPS_DIR)/revd.tsv | sort -g | head -n 1) ps"

# Show that the routed report fails a loop below its margin
loops-revd-selftest: revd-loops-results
	mkdir -p $(REVD_LOOPS_DIR)/selftest
	@if $(call revd_check_flow,$(REVD_LOOPS_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_selftest \
	  LOOPS_STAGE=6_final LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(abspath $(REVD_LOOPS_DIR))/selftest/revd.tsv \
	  LOOPS_MARGIN_PS=1000 > $(REVD_LOOPS_DIR)/selftest/revd.log 2>&1; then \
	  echo "loops-revd-selftest: FAIL, a margin of 1000 ps passed"; exit 1; fi
	@grep -q "^loops: FAIL, .* below the margin of 1000 ps" $(REVD_LOOPS_DIR)/selftest/revd.log || \
	  { tail -n 20 $(REVD_LOOPS_DIR)/selftest/revd.log; echo "loops-revd-selftest: FAIL, the report failed for another reason"; exit 1; }
	@echo "loops-revd-selftest: PASS, a margin of 1000 ps was refused"

# Every clock gate's enable from a register, with REVD_ENABLES_MARGIN_PS at the slow corner
enables-revd: revd-loops-results
	$(call revd_check_flow,$(REVD_LOOPS_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_enable_paths.tcl) RUN_LOG_NAME_STEM=enables_revd \
	  ENABLES_STAGE=6_final ENABLES_REPORT=$(abspath $(REVD_LOOPS_DIR))/enables.tsv ENABLES_MARGIN_PS=$(REVD_ENABLES_MARGIN_PS) \
	  > $(REVD_LOOPS_DIR)/enables.log 2>&1 || { grep "^enables:" $(REVD_LOOPS_DIR)/enables.log | tail -n 20; exit 1; }
	@cat $(REVD_LOOPS_DIR)/enables.tsv
	@echo "enables-revd: PASS, $$(awk 'NR > 1' $(REVD_LOOPS_DIR)/enables.tsv | wc -l) clock gate enables from registers at" \
	  "$(REVD_ENABLES_MARGIN_PS) ps or more at the slow corner, the worst at" \
	  "$$(awk -F '\t' 'NR > 1 {print $$2}' $(REVD_LOOPS_DIR)/enables.tsv | sort -g | head -n 1) ps"

# Show that the enable report fails a gate below its margin
enables-revd-selftest: revd-loops-results
	mkdir -p $(REVD_LOOPS_DIR)/selftest
	@if $(call revd_check_flow,$(REVD_LOOPS_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_enable_paths.tcl) RUN_LOG_NAME_STEM=enables_selftest \
	  ENABLES_STAGE=6_final ENABLES_REPORT=$(abspath $(REVD_LOOPS_DIR))/selftest/enables.tsv ENABLES_MARGIN_PS=1000 \
	  > $(REVD_LOOPS_DIR)/selftest/enables.log 2>&1; then \
	  echo "enables-revd-selftest: FAIL, a margin of 1000 ps passed"; exit 1; fi
	@grep -q "^enables: FAIL, .* below the margin of 1000 ps" $(REVD_LOOPS_DIR)/selftest/enables.log || \
	  { tail -n 20 $(REVD_LOOPS_DIR)/selftest/enables.log; echo "enables-revd-selftest: FAIL, the report failed for another reason"; exit 1; }
	@echo "enables-revd-selftest: PASS, a margin of 1000 ps was refused"

# Clock arrivals of the routed database, and the skew of its registers and port registers
# Spare flops hang on core_clk and fab_clk leaves and are left out of every skew figure.
REVD_CLOCK_DIR := $(REVD_CHECKS_DIR)/clock
REVD_CLOCK_RESULTS := $(REVD_CLOCK_DIR)/orfs/results/asap7/bvhb/revd
REVD_CLOCK_ARRIVALS := $(REVD_CLOCK_DIR)/revd_clock_arrivals.tsv

$(REVD_CLOCK_DIR)/inputs.sha256: FORCE
	$(call revd_need,clock-check-revd,$(REVD_ODB) $(REVD_SDC) $(REVD_SPEF))
	$(call content_hash,$@,$(REVD_ODB) $(REVD_SDC) $(REVD_SPEF),$(LAYPNR_VERSION))

$(REVD_CLOCK_ARRIVALS): $(REVD_CLOCK_DIR)/inputs.sha256 flow/report_clock_arrivals.tcl flow/stage_report.tcl flow/clock_arrival.tcl
	$(call revd_stage,$(REVD_CLOCK_RESULTS))
	$(call revd_check_flow,$(REVD_CLOCK_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_clock_arrivals.tcl) RUN_LOG_NAME_STEM=clock_arrivals \
	  ARRIVALS_STAGE=6_final ARRIVALS_NAME=revd > $(REVD_CLOCK_DIR)/clock_arrivals.log 2>&1 || \
	  { tail -n 20 $(REVD_CLOCK_DIR)/clock_arrivals.log; exit 1; }
	grep "^stage revd" $(REVD_CLOCK_DIR)/clock_arrivals.log
	cp $(REVD_CLOCK_DIR)/orfs/reports/asap7/bvhb/revd/revd_clock_arrivals.tsv $@

.PHONY: clock-check-revd
clock-check-revd: $(REVD_CLOCK_ARRIVALS)
	$(MAKE) --no-print-directory clock-check clock-check-selftest CLOCK_LAYOUT=$(REVD_CLOCK_ARRIVALS) \
	  CLOCK_ARRIVALS=$(REVD_CLOCK_ARRIVALS) CLOCK_SPARES='$(REVD_SPARES)' CLOCK_SELFTEST_DIR=$(REVD_CLOCK_DIR)/selftest
