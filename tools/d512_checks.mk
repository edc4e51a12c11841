# Own checks of the derivative, with laypnr and poppy

# The derivative bvhb_512's routed results, after its ECO stage
# The checks read the ECO's results and never start the layout, so no result is a prerequisite.
D512_ODB := $(D512_ECO).odb
D512_SDC := $(D512_ECO).sdc
D512_SPEF := $(D512_ECO)_eco.spef
D512_DEF := $(D512_ECO).def
D512_NETLIST := $(D512_ECO).v
D512_SPARES := ^spare_
D512_CHECKS_DIR ?= build/d512_checks
D512_CHECK_THREADS ?= 4

# Stop on a missing result of the layout
# Arguments: check name, files
define d512_need
	@for file in $(2); do test -f $$file || { echo "$(1): FAIL, no $$file"; exit 1; }; done
endef

# The flow on the kit update's platform copy, in a work folder given for each check
d512_check_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config_512.mk) WORK_HOME=$(abspath $(1)) FLOW_VARIANT=d512 \
  OPENROAD_EXE=$(LAYPNR) PLATFORM_DIR=$(abspath $(ECO_PLATFORM)) NUM_CORES=$(D512_CHECK_THREADS)

# Copy the routed database, its constraints and its parasitics into a check's results
# Arguments: results folder
define d512_stage
	mkdir -p $(1)
	cp $(D512_ODB) $(1)/6_final.odb
	cp $(D512_SDC) $(1)/6_final.sdc
	cp $(D512_SPEF) $(1)/6_final.spef
endef

# Shift through every chain, with the spare flops out of them
D512_SCAN_DIR ?= build/scan_d512
D512_SCAN_NETLIST := $(D512_SCAN_DIR)/bvhb_placed.v
D512_STITCH_REPORT := build/bvhb_512/place/hooks.txt

$(D512_SCAN_DIR)/inputs.sha256: FORCE
	$(call d512_need,scan-sim-d512,$(D512_ODB) $(D512_STITCH_REPORT))
	$(call content_hash,$@,$(D512_ODB) tests/scan/write_netlist.tcl,$(LAYPNR_VERSION))

$(D512_SCAN_NETLIST): $(D512_SCAN_DIR)/inputs.sha256
	@test -n "$(LAYPNR)" || { echo "scan-sim-d512: FAIL, laypnr not found"; exit 1; }
	@echo "scan-sim-d512: netlist of $(D512_ODB)"
	SCAN_DB=$(abspath $(D512_ODB)) SCAN_NETLIST=$(abspath $@.new) \
	  $(LAYPNR) -exit -no_splash -threads $(D512_CHECK_THREADS) tests/scan/write_netlist.tcl
	mv $@.new $@

.PHONY: scan-sim-d512
scan-sim-d512: $(D512_SCAN_NETLIST)
	$(MAKE) --no-print-directory d512-sources
	SIM_THREADS=$(D512_CHECK_THREADS) SCAN_SPARES='$(D512_SPARES)' SCAN_BALANCE=core_clk \
	  SCAN_MACRO_MODELS='$(D512_SOURCE_DIR)/tb/models/fakeram7_64x256.sv $(D512_SOURCE_DIR)/tb/models/fakeram_256x128.sv' \
	  tests/scan/run.sh $(D512_SCAN_NETLIST) $(D512_STITCH_REPORT) $(D512_SCAN_DIR)

# Single-cycle loops and clock gate enables at the slow corner
# The derivative bvhb_512 is built on the updated kit, so its loops need no margin for a later
# update and are held to 0 ps, as revisions B, C and D are.
D512_LOOPS_MARGIN_PS ?= 0
D512_LOOPS_DIR := $(D512_CHECKS_DIR)/loops
D512_LOOPS_RESULTS := $(D512_LOOPS_DIR)/orfs/results/asap7/bvhb/d512
D512_ENABLES_MARGIN_PS ?= 20

.PHONY: loops-d512 loops-d512-selftest enables-d512 enables-d512-selftest d512-loops-results
d512-loops-results:
	@test -n "$(LOOPS_MERGE_WIDTH)" || { echo "loops-d512: FAIL, no merge width found"; exit 1; }
	$(call d512_need,loops-d512,$(D512_ODB) $(D512_SDC) $(D512_SPEF))
	$(call d512_stage,$(D512_LOOPS_RESULTS))

loops-d512: d512-loops-results
	$(call d512_check_flow,$(D512_LOOPS_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_d512 \
	  LOOPS_STAGE=6_final LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(abspath $(D512_LOOPS_DIR))/d512.tsv \
	  LOOPS_MARGIN_PS=$(D512_LOOPS_MARGIN_PS)
	@echo "loops-d512: the derivative"; cat $(D512_LOOPS_DIR)/d512.tsv
	@echo "loops-d512: PASS, every loop and stage output at $(D512_LOOPS_MARGIN_PS) ps or more at the slow corner, the worst at" \
	  "$$(awk -F '\t' 'NR > 1 {print $$2}' $(D512_LOOPS_DIR)/d512.tsv | sort -g | head -n 1) ps"

# Show that the routed report fails a loop below its margin
loops-d512-selftest: d512-loops-results
	mkdir -p $(D512_LOOPS_DIR)/selftest
	@if $(call d512_check_flow,$(D512_LOOPS_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_selftest \
	  LOOPS_STAGE=6_final LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(abspath $(D512_LOOPS_DIR))/selftest/d512.tsv \
	  LOOPS_MARGIN_PS=1000 > $(D512_LOOPS_DIR)/selftest/d512.log 2>&1; then \
	  echo "loops-d512-selftest: FAIL, a margin of 1000 ps passed"; exit 1; fi
	@grep -q "^loops: FAIL, .* below the margin of 1000 ps" $(D512_LOOPS_DIR)/selftest/d512.log || \
	  { tail -n 20 $(D512_LOOPS_DIR)/selftest/d512.log; echo "loops-d512-selftest: FAIL, the report failed for another reason"; exit 1; }
	@echo "loops-d512-selftest: PASS, a margin of 1000 ps was refused"

# Every clock gate's enable from a register, with D512_ENABLES_MARGIN_PS at the slow corner
enables-d512: d512-loops-results
	$(call d512_check_flow,$(D512_LOOPS_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_enable_paths.tcl) RUN_LOG_NAME_STEM=enables_d512 \
	  ENABLES_STAGE=6_final ENABLES_REPORT=$(abspath $(D512_LOOPS_DIR))/enables.tsv ENABLES_MARGIN_PS=$(D512_ENABLES_MARGIN_PS) \
	  > $(D512_LOOPS_DIR)/enables.log 2>&1 || { grep "^enables:" $(D512_LOOPS_DIR)/enables.log | tail -n 20; exit 1; }
	@cat $(D512_LOOPS_DIR)/enables.tsv
	@echo "enables-d512: PASS, $$(awk 'NR > 1' $(D512_LOOPS_DIR)/enables.tsv | wc -l) clock gate enables from registers at" \
	  "$(D512_ENABLES_MARGIN_PS) ps or more at the slow corner, the worst at" \
	  "$$(awk -F '\t' 'NR > 1 {print $$2}' $(D512_LOOPS_DIR)/enables.tsv | sort -g | head -n 1) ps"

# Show that the enable report fails a gate below its margin
enables-d512-selftest: d512-loops-results
	mkdir -p $(D512_LOOPS_DIR)/selftest
	@if $(call d512_check_flow,$(D512_LOOPS_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_enable_paths.tcl) RUN_LOG_NAME_STEM=enables_selftest \
	  ENABLES_STAGE=6_final ENABLES_REPORT=$(abspath $(D512_LOOPS_DIR))/selftest/enables.tsv ENABLES_MARGIN_PS=1000 \
	  > $(D512_LOOPS_DIR)/selftest/enables.log 2>&1; then \
	  echo "enables-d512-selftest: FAIL, a margin of 1000 ps passed"; exit 1; fi
	@grep -q "^enables: FAIL, .* below the margin of 1000 ps" $(D512_LOOPS_DIR)/selftest/enables.log || \
	  { tail -n 20 $(D512_LOOPS_DIR)/selftest/enables.log; echo "enables-d512-selftest: FAIL, the report failed for another reason"; exit 1; }
	@echo "enables-d512-selftest: PASS, a margin of 1000 ps was refused"

# Clock arrivals of the routed database, and the skew of its registers and port registers
# Spare flops hang on core_clk and fab_clk leaves and are left out of every skew figure.
D512_CLOCK_DIR := $(D512_CHECKS_DIR)/clock
D512_CLOCK_RESULTS := $(D512_CLOCK_DIR)/orfs/results/asap7/bvhb/d512
D512_CLOCK_ARRIVALS := $(D512_CLOCK_DIR)/d512_clock_arrivals.tsv

$(D512_CLOCK_DIR)/inputs.sha256: FORCE
	$(call d512_need,clock-check-d512,$(D512_ODB) $(D512_SDC) $(D512_SPEF))
	$(call content_hash,$@,$(D512_ODB) $(D512_SDC) $(D512_SPEF),$(LAYPNR_VERSION))

$(D512_CLOCK_ARRIVALS): $(D512_CLOCK_DIR)/inputs.sha256 flow/report_clock_arrivals.tcl flow/stage_report.tcl flow/clock_arrival.tcl
	$(call d512_stage,$(D512_CLOCK_RESULTS))
	$(call d512_check_flow,$(D512_CLOCK_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_clock_arrivals.tcl) RUN_LOG_NAME_STEM=clock_arrivals \
	  ARRIVALS_STAGE=6_final ARRIVALS_NAME=d512 > $(D512_CLOCK_DIR)/clock_arrivals.log 2>&1 || \
	  { tail -n 20 $(D512_CLOCK_DIR)/clock_arrivals.log; exit 1; }
	grep "^stage d512" $(D512_CLOCK_DIR)/clock_arrivals.log
	cp $(D512_CLOCK_DIR)/orfs/reports/asap7/bvhb/d512/d512_clock_arrivals.tsv $@

.PHONY: clock-check-d512
clock-check-d512: $(D512_CLOCK_ARRIVALS)
	$(MAKE) --no-print-directory clock-check clock-check-selftest CLOCK_LAYOUT=$(D512_CLOCK_ARRIVALS) \
	  CLOCK_ARRIVALS=$(D512_CLOCK_ARRIVALS) CLOCK_SPARES='$(D512_SPARES)' CLOCK_SELFTEST_DIR=$(D512_CLOCK_DIR)/selftest
