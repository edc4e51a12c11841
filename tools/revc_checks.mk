# Own checks of revision C, with laypnr and poppy

# Revision C's further results, and revision B, its start
# The checks read the ECO's results and never start it, so no result is a prerequisite.
# Sign-off's [frozen] base_layers compares every instance, fill included, with revision B's
# DEF, so no own check counts the instances in place.
REVC_SDC := $(REVC_DIR)/$(REVC_NAME).sdc
REVC_SPARE_LIST := $(REVC_DIR)/$(REVC_NAME)_spares.tsv
REVC_START_DEF := $(REVB_DEF)
REVC_STITCH_REPORT := $(REVB_DIR)/stitch.txt
REVC_SPARES := $(REVB_SPARES)
REVC_SPARE_CLOCK := $(REVB_SPARE_CLOCK)
REVC_CHECKS_DIR ?= build/revc_checks
REVC_CHECK_THREADS ?= 4

# Stop on a missing result of the ECO
# Arguments: check name, files
define revc_need
	@for file in $(2); do test -f $$file || { echo "$(1): FAIL, no $$file"; exit 1; }; done
endef

# Shift through every chain, which must be revision B's, with the spare flops out of them
REVC_SCAN_DIR ?= build/scan_revc
REVC_SCAN_NETLIST := $(REVC_SCAN_DIR)/bvhb_placed.v

$(REVC_SCAN_DIR)/inputs.sha256: FORCE
	$(call revc_need,scan-sim-revc,$(REVC_ODB) $(REVC_STITCH_REPORT))
	$(call content_hash,$@,$(REVC_ODB) tests/scan/write_netlist.tcl,$(LAYPNR_VERSION))

$(REVC_SCAN_NETLIST): $(REVC_SCAN_DIR)/inputs.sha256
	@test -n "$(LAYPNR)" || { echo "scan-sim-revc: FAIL, laypnr not found"; exit 1; }
	@echo "scan-sim-revc: netlist of $(REVC_ODB)"
	SCAN_DB=$(abspath $(REVC_ODB)) SCAN_NETLIST=$(abspath $@.new) \
	  $(LAYPNR) -exit -no_splash -threads $(REVC_CHECK_THREADS) tests/scan/write_netlist.tcl
	mv $@.new $@

.PHONY: scan-sim-revc
scan-sim-revc: $(REVC_SCAN_NETLIST)
	SIM_THREADS=$(REVC_CHECK_THREADS) SCAN_SPARES='$(REVC_SPARES)' SCAN_BALANCE=core_clk \
	  tests/scan/run.sh $(REVC_SCAN_NETLIST) $(REVC_STITCH_REPORT) $(REVC_SCAN_DIR)

# Used spares wired in, every other spare tied and open
# The reach from each register to a group is not checked again, because the groups keep
# revision B's places.
.PHONY: spares-check-revc spares-check-revc-selftest
spares-check-revc:
	$(call revc_need,spares-check-revc,$(REVC_DEF) $(REVC_SPARE_LIST))
	$(PYTHON) scripts/check_spares.py --flop-clock $(REVC_SPARE_CLOCK) --used $(REVC_SPARE_LIST) $(REVC_DEF)

# Run the check with a spare list on a case that must fail, for its own reason
# Arguments: log name, DEF, spare list, expected line, what the case holds (no commas)
REVC_SPARES_SELFTEST_DIR := $(REVC_CHECKS_DIR)/spares_selftest
define revc_spares_refused
	@if $(PYTHON) scripts/check_spares.py --flop-clock tied --used $(3) $(2) > $(REVC_SPARES_SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "spares-check-revc-selftest: FAIL, $(5) passed"; exit 1; fi
	@grep -q "$(4)" $(REVC_SPARES_SELFTEST_DIR)/$(1).log || { tail -n 4 $(REVC_SPARES_SELFTEST_DIR)/$(1).log; \
	  echo "spares-check-revc-selftest: FAIL, $(5) failed for another reason"; exit 1; }
	@echo "spares-check-revc-selftest: $(5) refused, $$(grep -m1 "$(4)" $(REVC_SPARES_SELFTEST_DIR)/$(1).log | tr -s ' ')"
endef

spares-check-revc-selftest:
	@mkdir -p $(REVC_SPARES_SELFTEST_DIR)
	$(PYTHON) scripts/check_spares.py --flop-clock tied --used tests/cases/spares_used.tsv tests/cases/spares_used.def \
	  > $(REVC_SPARES_SELFTEST_DIR)/used.log 2>&1 || \
	  { cat $(REVC_SPARES_SELFTEST_DIR)/used.log; echo "spares-check-revc-selftest: FAIL, tests/cases/spares_used.def was refused"; exit 1; }
	@tail -n 1 $(REVC_SPARES_SELFTEST_DIR)/used.log
	cut -f 1-4 tests/cases/spares_used.tsv > $(REVC_SPARES_SELFTEST_DIR)/no_pins.tsv
	$(call revc_spares_refused,used_tied,tests/cases/spares_used_tied.def,$(REVC_SPARES_SELFTEST_DIR)/no_pins.tsv,^check: used spares with inputs off the ties .*FAIL,a used spare NAND2 still on its tie)
	$(call revc_spares_refused,unused_open,tests/cases/spares_unused_open.def,$(REVC_SPARES_SELFTEST_DIR)/no_pins.tsv,^check: spare inputs connected .*FAIL,an unused spare NOR2 with an open input)
	$(call revc_spares_refused,unused_loaded,tests/cases/spares_unused_loaded.def,$(REVC_SPARES_SELFTEST_DIR)/no_pins.tsv,^check: unused spare and tie-high outputs open .*FAIL,an unused spare NAND2 driving a clock gate)
	$(call revc_spares_refused,unwired,tests/cases/spares_used.def,tests/cases/spares_used_unwired.tsv,^check: used spare outputs loaded .*FAIL,a spare buffer named used that is still tied)
	$(call revc_spares_refused,other_pins,tests/cases/spares_used_tied.def,tests/cases/spares_used.tsv,^check: spare list matches the layout .*FAIL,a spare list whose pins differ from the layout)
	grep -v "	spare_emitter_0_nand2_0	" tests/cases/spares_used.tsv > $(REVC_SPARES_SELFTEST_DIR)/unlisted.tsv
	$(call revc_spares_refused,unlisted,tests/cases/spares_used.def,$(REVC_SPARES_SELFTEST_DIR)/unlisted.tsv,^check: spare list matches the layout .*FAIL,a spare list without the used NAND2)
	sed '0,/	no	/s//		/' tests/cases/spares_used.tsv > $(REVC_SPARES_SELFTEST_DIR)/unread.tsv
	$(call revc_spares_refused,unread,tests/cases/spares_used.def,$(REVC_SPARES_SELFTEST_DIR)/unread.tsv,^spares-check: FAIL. the spare list could not be read,a spare list with an empty used value)
	@echo "spares-check-revc-selftest: PASS, a change with three used spares passed and seven bad cases were refused for their own reasons"

# Banned cells of the netlist, the spares counted apart
.PHONY: banned-cells-revc
banned-cells-revc:
	$(call revc_need,banned-cells-revc,$(REVC_NETLIST))
	$(PYTHON) scripts/count_banned_cells.py --spares '$(REVC_SPARES)' $(REVC_NETLIST)

# SLVT share with the spares set apart, once the check has refused the share cases
# Used spares stay among the spares, which can only raise the design's share, since every spare is RVT.
.PHONY: vt-share-revc
vt-share-revc:
	$(call revc_need,vt-share-revc,$(REVC_DEF))
	@mkdir -p $(REVC_CHECKS_DIR)
	@if $(PYTHON) scripts/check_vt_share.py tests/cases/vt_share_over.v > $(REVC_CHECKS_DIR)/vt_share_over.log; then \
	  echo "vt-share-revc: FAIL, tests/cases/vt_share_over.v was not refused"; exit 1; fi
	@echo "vt-share-revc: tests/cases/vt_share_over.v refused, $$(tail -n 1 $(REVC_CHECKS_DIR)/vt_share_over.log)"
	@if $(PYTHON) scripts/check_vt_share.py --spares '$(REVC_SPARES)' tests/cases/vt_share_spares.v > $(REVC_CHECKS_DIR)/vt_share_spares.log; then \
	  echo "vt-share-revc: FAIL, tests/cases/vt_share_spares.v passed with its spares set apart"; exit 1; fi
	@echo "vt-share-revc: tests/cases/vt_share_spares.v refused with its spares set apart"
	$(PYTHON) scripts/check_vt_share.py --spares '$(REVC_SPARES)' $(REVC_DEF)

# Parasitics that the ECO extracted with the kit update's rules, from revision B before the
# change and from revision C after it
REVC_START_SPEF := $(REVC_DIR)/$(REVC_NAME)_start.spef
REVC_FINAL_SPEF := $(REVC_DIR)/$(REVC_NAME)_final.spef

# The flow on the kit update's platform copy, in a work folder given for each check
revc_check_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(1)) FLOW_VARIANT=revc \
  OPENROAD_EXE=$(LAYPNR) PLATFORM_DIR=$(abspath $(ECO_PLATFORM)) NUM_CORES=$(REVC_CHECK_THREADS)

# Copy a database, its constraints and its parasitics into a check's results as one stage
# Arguments: results folder, stage, database, constraints, parasitics
define revc_stage
	mkdir -p $(1)
	cp $(3) $(1)/$(2).odb
	cp $(4) $(1)/$(2).sdc
	cp $(5) $(1)/$(2).spef
endef

# Single-cycle loops at the slow corner, on revision B and on revision C
# None of the ECO's files is a prerequisite, because their rules would start it.
REVC_LOOPS_DIR := $(REVC_CHECKS_DIR)/loops
REVC_LOOPS_RESULTS := $(REVC_LOOPS_DIR)/orfs/results/asap7/bvhb/revc

.PHONY: loops-revc loops-revc-selftest revc-loops-results
revc-loops-results:
	@test -n "$(LOOPS_MERGE_WIDTH)" || { echo "loops-revc: FAIL, no merge width found"; exit 1; }
	$(call revc_need,loops-revc,$(REVC_START_ODB) $(REVC_START_SDC) $(REVC_START_SPEF) $(REVC_ODB) $(REVC_SDC) $(REVC_FINAL_SPEF))
	$(call revc_stage,$(REVC_LOOPS_RESULTS),6_start,$(REVC_START_ODB),$(REVC_START_SDC),$(REVC_START_SPEF))
	$(call revc_stage,$(REVC_LOOPS_RESULTS),6_final,$(REVC_ODB),$(REVC_SDC),$(REVC_FINAL_SPEF))

loops-revc: revc-loops-results
	$(call revc_check_flow,$(REVC_LOOPS_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_revb \
	  LOOPS_STAGE=6_start LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(abspath $(REVC_LOOPS_DIR))/revb.tsv
	$(call revc_check_flow,$(REVC_LOOPS_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_revc \
	  LOOPS_STAGE=6_final LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(abspath $(REVC_LOOPS_DIR))/revc.tsv \
	  LOOPS_MARGIN_PS=0
	@echo "loops-revc: revision B"; cat $(REVC_LOOPS_DIR)/revb.tsv
	@echo "loops-revc: revision C"; cat $(REVC_LOOPS_DIR)/revc.tsv
	@echo "loops-revc: PASS, every loop and stage output of revision C at 0 ps or more at the slow corner, the worst at" \
	  "$$(awk -F '\t' 'NR > 1 {print $$2}' $(REVC_LOOPS_DIR)/revc.tsv | sort -g | head -n 1) ps"

# Show that the routed report fails a loop below its margin
loops-revc-selftest: revc-loops-results
	mkdir -p $(REVC_LOOPS_DIR)/selftest
	@if $(call revc_check_flow,$(REVC_LOOPS_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_selftest \
	  LOOPS_STAGE=6_final LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(abspath $(REVC_LOOPS_DIR))/selftest/revc.tsv \
	  LOOPS_MARGIN_PS=1000 > $(REVC_LOOPS_DIR)/selftest/revc.log 2>&1; then \
	  echo "loops-revc-selftest: FAIL, a margin of 1000 ps passed"; exit 1; fi
	@grep -q "^loops: FAIL, .* below the margin of 1000 ps" $(REVC_LOOPS_DIR)/selftest/revc.log || \
	  { tail -n 20 $(REVC_LOOPS_DIR)/selftest/revc.log; echo "loops-revc-selftest: FAIL, the report failed for another reason"; exit 1; }
	@echo "loops-revc-selftest: PASS, a margin of 1000 ps was refused"

# Clock arrivals of revision C, and the skew of its registers and port registers
# Spare flops hang on core_clk leaves as in revision B and are left out of every skew figure.
REVC_CLOCK_DIR := $(REVC_CHECKS_DIR)/clock
REVC_CLOCK_RESULTS := $(REVC_CLOCK_DIR)/orfs/results/asap7/bvhb/revc
REVC_CLOCK_ARRIVALS := $(REVC_CLOCK_DIR)/revc_clock_arrivals.tsv

$(REVC_CLOCK_DIR)/inputs.sha256: FORCE
	$(call revc_need,clock-check-revc,$(REVC_ODB) $(REVC_SDC) $(REVC_FINAL_SPEF))
	$(call content_hash,$@,$(REVC_ODB) $(REVC_SDC) $(REVC_FINAL_SPEF),$(LAYPNR_VERSION))

$(REVC_CLOCK_ARRIVALS): $(REVC_CLOCK_DIR)/inputs.sha256 flow/report_clock_arrivals.tcl flow/stage_report.tcl flow/clock_arrival.tcl
	$(call revc_stage,$(REVC_CLOCK_RESULTS),6_final,$(REVC_ODB),$(REVC_SDC),$(REVC_FINAL_SPEF))
	$(call revc_check_flow,$(REVC_CLOCK_DIR)/orfs) run RUN_SCRIPT=$(abspath flow/report_clock_arrivals.tcl) RUN_LOG_NAME_STEM=clock_arrivals \
	  ARRIVALS_STAGE=6_final ARRIVALS_NAME=revc > $(REVC_CLOCK_DIR)/clock_arrivals.log 2>&1 || \
	  { tail -n 20 $(REVC_CLOCK_DIR)/clock_arrivals.log; exit 1; }
	grep "^stage revc" $(REVC_CLOCK_DIR)/clock_arrivals.log
	cp $(REVC_CLOCK_DIR)/orfs/reports/asap7/bvhb/revc/revc_clock_arrivals.tsv $@

.PHONY: clock-check-revc
clock-check-revc: $(REVC_CLOCK_ARRIVALS)
	$(MAKE) --no-print-directory clock-check clock-check-selftest CLOCK_LAYOUT=$(REVC_CLOCK_ARRIVALS) \
	  CLOCK_ARRIVALS=$(REVC_CLOCK_ARRIVALS) CLOCK_SPARES='$(REVC_SPARES)' CLOCK_SELFTEST_DIR=$(REVC_CLOCK_DIR)/selftest

# Pins in release 1.0's order
.PHONY: pin-order-revc
pin-order-revc:
	$(call revc_need,pin-order-revc,$(REVC_DEF))
	$(MAKE) --no-print-directory pin-order pin-order-selftest PIN_ORDER_DEF=$(REVC_DEF) PIN_ORDER_LAYOUT= \
	  PIN_ORDER_DIR=$(REVC_CHECKS_DIR)/pins

# Revision B's DEF, the start of revision C, still the released one
# Revision C's own DEF joins runs/released_defs.sha256 at its release.
.PHONY: start-def-revc
start-def-revc:
	$(MAKE) --no-print-directory released-def RELEASED_DEF=$(REVC_START_DEF) -o $(REVC_START_DEF)
