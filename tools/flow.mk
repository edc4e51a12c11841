# Layout flow on OpenROAD-flow-scripts with laypnr

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
PYTHON ?= python3

BVHB_BUILD := $(abspath $(BUILD_DIR))
BVHB_NETLIST ?= $(BUILD_DIR)/synth/bvhb.v
FLOW_VARIANT := $(if $(filter 1200,$(VARIANT)),g1200,$(if $(filter 512,$(VARIANT)),d512,$(or $(VARIANT),base)))
ORFS_WORK := $(BVHB_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/bvhb/$(FLOW_VARIANT)
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/bvhb/$(FLOW_VARIANT)
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/bvhb/$(FLOW_VARIANT)
PLACE_DIR := $(BVHB_BUILD)/place
PLACE_DEF := $(PLACE_DIR)/bvhb.def
FLOORPLAN_DEF := $(PLACE_DIR)/bvhb_floorplan.def
# Each stage hashes only the scripts that it runs, named one by one, so that a new
# report or view script never restarts the layout.
FLOW_SOURCES := flow/config.mk $(wildcard constraints/*.sdc)
FLOW_CONFIG := flow/config.mk
FLOW_CONSTRAINTS := constraints/bvhb.sdc
FLOW_PLATFORM :=

# The grade adds its settings and constraints, and runs on the updated kit from placement on
ifeq ($(VARIANT),1200)
FLOW_SOURCES += flow/config_1200.mk $(wildcard constraints/bvhb_1200/*.sdc) $(ECO_KIT)
FLOW_CONFIG := flow/config_1200.mk
FLOW_CONSTRAINTS := constraints/bvhb_1200/bvhb_1200.sdc
FLOW_PLATFORM := $(abspath build/eco/kit/platform)
CLOCK_REPORT_ARGS := --period-ps 833
endif

# The compact derivative keeps the block's constraints, has its own outline and
# floorplan, and runs on the updated kit from placement on
ifeq ($(VARIANT),compact)
FLOW_SOURCES += flow/config_compact.mk $(ECO_KIT)
FLOW_CONFIG := flow/config_compact.mk
FLOW_PLATFORM := $(abspath build/eco/kit/platform)
endif
# Revision D keeps the block's floorplan and constraints, adds spare cells after
# global placement, and runs on the updated kit from placement on
ifeq ($(VARIANT),revd)
FLOW_SOURCES += flow/config_revd.mk $(ECO_KIT)
FLOW_CONFIG := flow/config_revd.mk
FLOW_PLATFORM := $(abspath build/eco/kit/platform)
endif
# The derivative bvhb_512 has its own outline, macros and floorplan, revision D's
# spares and gates, and runs on the updated kit from placement on
ifeq ($(VARIANT),512)
FLOW_SOURCES += flow/config_512.mk flow/config_revd.mk $(ECO_KIT)
FLOW_CONFIG := flow/config_512.mk
FLOW_PLATFORM := $(abspath build/eco/kit/platform)
endif
CTS_SOURCES := flow/cts_setup.tcl flow/cts_repair.tcl flow/clock_arrival.tcl flow/stage_report.tcl
ifneq ($(VARIANT),)
CTS_SOURCES += flow/cts_repair_1200.tcl flow/macro_clock_buffers.tcl
endif
GRT_SOURCES := flow/global_route_setup.tcl flow/grt_report.tcl
ifneq ($(filter revd 512,$(VARIANT)),)
GRT_SOURCES += flow/revd_global_route_setup.tcl
endif
FINAL_SOURCES := flow/final_report.tcl flow/final_report_rc.tcl
PLACE_SOURCES := $(FLOW_SOURCES) flow/floorplan.tcl flow/floorplan_dont_use.tcl flow/pdn.tcl flow/pins.tcl \
  flow/report_place.tcl flow/scan_stitch.tcl flow/scan_swap.tcl $(if $(filter compact,$(VARIANT)),flow/floorplan_compact.tcl) \
  $(if $(filter revd 512,$(VARIANT)),flow/revd_global_place.tcl flow/gate_places.tcl flow/spares.tcl) \
  $(if $(filter 512,$(VARIANT)),$(wildcard flow/*_512.tcl flow/d512_*.tcl))
FLOW_SDC := $(BVHB_BUILD)/flow.sdc

# The netlist comes from synthesis, so the flow's own synthesis only copies it.
# The flow copies its SDC into the results folder, away from the files that the
# SDC sources, so it gets a wrapper that sources the SDC where it stands.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(BVHB_NETLIST)) SDC_FILE=$(FLOW_SDC) NUM_CORES=8 \
  $(if $(FLOW_PLATFORM),PLATFORM_DIR=$(FLOW_PLATFORM))

.PHONY: place cts grt route final gds floorplan-check place-image

place: $(PLACE_DEF)

# Hash the placement inputs
$(BVHB_BUILD)/place_inputs.sha256: FORCE $(BVHB_NETLIST) $(if $(VARIANT),$(ECO_KIT))
	$(call content_hash,$@,$(BVHB_NETLIST) $(PLACE_SOURCES) scripts/column_crossings.py,laypnr $(shell $(LAYPNR) -version 2>/dev/null) flow=$(FLOW_HOME))

# Run floorplan, scan, power grid and placement from a clean work folder
$(PLACE_DEF): $(BVHB_BUILD)/place_inputs.sha256
	@test -n "$(LAYPNR)" || { echo "place: laypnr not found"; exit 1; }
	@echo "place: laypnr on $(BVHB_NETLIST), 8 threads"
	rm -rf $(ORFS_WORK) $(PLACE_DIR)
	mkdir -p $(PLACE_DIR)
	echo "source $(abspath $(FLOW_CONSTRAINTS))" > $(FLOW_SDC)
	$(ORFS_MAKE) place
	$(ORFS_MAKE) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=floorplan_def \
	  ODB_FILE=$(ORFS_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOORPLAN_DEF)
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=report_place \
	  PLACE_DEF=$(PLACE_DEF) PLACE_REPORTS=$(PLACE_DIR)
	grep -h "^scan\|^floorplan\|^pins" $(ORFS_LOGS)/2_1_floorplan.log $(ORFS_LOGS)/2_2_floorplan_macro.log \
	  $(ORFS_LOGS)/3_3_place_gp.log > $(PLACE_DIR)/hooks.txt
	sed -n '/Final congestion report/,/Total wirelength/p' $(ORFS_LOGS)/report_place.log > $(PLACE_DIR)/congestion.txt
	$(PYTHON) scripts/column_crossings.py $(PLACE_DEF) $(PLACE_DIR)/bvhb.guide | tee $(PLACE_DIR)/crossings.txt

FLOORPLAN_CHECK_ARGS := --config flow/config.mk $(if $(filter compact,$(VARIANT)),--config flow/config_compact.mk --plan compact) \
  $(if $(filter 512,$(VARIANT)),--config flow/config_revd.mk --config flow/config_512.mk --plan d512 --spares '^spare_')

floorplan-check: $(PLACE_DEF)
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) --floorplan $(FLOORPLAN_DEF) $(PLACE_DEF)

# Draw the placed layout and its congestion with OpenROAD's viewer
place-image: $(PLACE_DEF)
	cd $(PLACE_DIR) && QT_QPA_PLATFORM=offscreen PLACE_DEF=$(PLACE_DEF) PLACE_REPORTS=$(PLACE_DIR) \
	  FLOW_HOME=$(FLOW_HOME) timeout 600 $(OPENROAD) -exit -no_splash -threads 4 $(abspath flow/layout_image.tcl) < /dev/null

# Later stages
# Each stage starts from the saved database of the one before and is redone
# when the content of its own scripts, or of the stage before, changes.
CTS_DIR := $(BVHB_BUILD)/cts
GRT_DIR := $(BVHB_BUILD)/grt
ROUTE_DIR := $(BVHB_BUILD)/route
FINAL_DIR := $(BVHB_BUILD)/final
FINAL_DEF := $(FINAL_DIR)/bvhb.def
FINAL_GDS := $(FINAL_DIR)/bvhb.gds
ROUTE_WNS_LIMIT_PS ?= -5
LAYPNR_VERSION := laypnr $(shell $(LAYPNR) -version 2>/dev/null) flow=$(FLOW_HOME)

cts: $(CTS_DIR)/stage.log
grt: $(GRT_DIR)/stage.log
route: $(ROUTE_DIR)/stage.log
final gds: $(FINAL_GDS)

# Build the clock trees, hang the macro clocks on earlier taps, repair timing
$(CTS_DIR)/inputs.sha256: FORCE $(PLACE_DEF)
	$(call content_hash,$@,$(BVHB_BUILD)/place_inputs.sha256 $(CTS_SOURCES),$(LAYPNR_VERSION))

$(CTS_DIR)/stage.log: $(CTS_DIR)/inputs.sha256
	@echo "cts: clock trees and repair on the placed design"
	rm -rf $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(GRT_DIR) $(ROUTE_DIR) $(FINAL_DIR)
	$(ORFS_MAKE) do-cts
	grep -h "^cts:\|^stage\|^tns\|^Design area" $(ORFS_LOGS)/4_1_cts.log > $(CTS_DIR)/stage.new
	cp $(ORFS_REPORTS)/cts_clock_arrivals.tsv $(CTS_DIR)/
	$(PYTHON) scripts/clock_report.py --report-only $(CLOCK_REPORT_ARGS) $(CTS_DIR)/cts_clock_arrivals.tsv | tee -a $(CTS_DIR)/stage.new
	mv $(CTS_DIR)/stage.new $@

# Route globally with timing repair, and stop before detailed routing on any overflow
# or on a setup miss beyond ROUTE_WNS_LIMIT_PS at the slow corner.
$(GRT_DIR)/inputs.sha256: FORCE $(CTS_DIR)/stage.log
	$(call content_hash,$@,$(CTS_DIR)/inputs.sha256 $(GRT_SOURCES),$(LAYPNR_VERSION))

$(GRT_DIR)/stage.log: $(GRT_DIR)/inputs.sha256
	@echo "grt: global route on the clock-tree database"
	rm -rf $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(ROUTE_DIR) $(FINAL_DIR)
	mkdir -p $(GRT_DIR)
	$(ORFS_MAKE) do-5_1_grt
	grep -h "^stage\|^tns\|^Design area" $(ORFS_LOGS)/5_1_grt.log > $(GRT_DIR)/stage.new
	sed -n '/Final congestion report/,/Total wirelength/p' $(ORFS_LOGS)/5_1_grt.log | tail -16 >> $(GRT_DIR)/stage.new
	cp $(ORFS_REPORTS)/grt_clock_arrivals.tsv $(GRT_DIR)/
	$(PYTHON) scripts/clock_report.py --report-only $(CLOCK_REPORT_ARGS) $(GRT_DIR)/grt_clock_arrivals.tsv | tee -a $(GRT_DIR)/stage.new
	$(MAKE) --no-print-directory grt-check GRT_STAGE_LOG=$(GRT_DIR)/stage.new
	mv $(GRT_DIR)/stage.new $@

# Refuse a global route with overflow, or with slow-corner setup below ROUTE_WNS_LIMIT_PS
.PHONY: grt-check
grt-check:
	@test -n "$(GRT_STAGE_LOG)" || { echo "grt-check: give GRT_STAGE_LOG" >&2; exit 1; }
	@overflow=$$(awk '/^Total/ {total = $$NF} END {print total}' $(GRT_STAGE_LOG)); \
	wns=$$(awk '/^stage grt: slow setup worst slack/ {print $$7}' $(GRT_STAGE_LOG)); \
	echo "grt-check: overflow $$overflow, slow setup worst slack $$wns ps"; \
	if [ -z "$$overflow" ] || [ -z "$$wns" ]; then echo "grt-check: no overflow or slack figure in $(GRT_STAGE_LOG)" >&2; exit 1; fi; \
	if [ "$$overflow" != "0" ]; then echo "grt-check: overflow, no detailed route" >&2; exit 1; fi; \
	if awk "BEGIN {exit !($$wns < $(ROUTE_WNS_LIMIT_PS))}"; then echo "grt-check: setup beyond $(ROUTE_WNS_LIMIT_PS) ps, no detailed route" >&2; exit 1; fi

# Route in detail, repair antennas, place fill cells
$(ROUTE_DIR)/inputs.sha256: FORCE $(GRT_DIR)/stage.log
	$(call content_hash,$@,$(GRT_DIR)/inputs.sha256,$(LAYPNR_VERSION))

$(ROUTE_DIR)/stage.log: $(ROUTE_DIR)/inputs.sha256
	@echo "route: detailed route, antennas and fill on 8 threads"
	rm -rf $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_* $(FINAL_DIR)
	mkdir -p $(ROUTE_DIR)
	$(ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -h "violations\|^\[INFO ANT\|antenna\|^Design area" $(ORFS_LOGS)/5_2_route.log | tail -20 > $(ROUTE_DIR)/stage.new
	mv $(ROUTE_DIR)/stage.new $@

# Extract and report, write the final DEF, and stream the GDS with the platform's layer map
$(FINAL_DIR)/inputs.sha256: FORCE $(ROUTE_DIR)/stage.log
	$(call content_hash,$@,$(ROUTE_DIR)/inputs.sha256 $(FINAL_SOURCES),$(LAYPNR_VERSION))

$(FINAL_GDS): $(FINAL_DIR)/inputs.sha256
	@echo "final: reports, DEF and GDS"
	rm -f $(ORFS_RESULTS)/6_* $(FINAL_DEF) $(FINAL_GDS)
	mkdir -p $(FINAL_DIR)
	$(ORFS_MAKE) do-finish
	$(ORFS_MAKE) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=final_def \
	  ODB_FILE=$(ORFS_RESULTS)/6_final.odb DEF_FILE=$(FINAL_DEF)
	$(ORFS_MAKE) do-gds
	grep -h "^stage\|^tns\|^Design area" $(ORFS_LOGS)/6_report.log > $(FINAL_DIR)/stage.log
	cp $(ORFS_REPORTS)/final_clock_arrivals.tsv $(FINAL_DIR)/
	$(PYTHON) scripts/clock_report.py --report-only $(CLOCK_REPORT_ARGS) $(FINAL_DIR)/final_clock_arrivals.tsv | tee -a $(FINAL_DIR)/stage.log
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS)

# Draw the routed layout with OpenROAD's viewer, and refresh the picture in doc/
.PHONY: route-image
# The supply straps are left out of the picture's copy of the DEF, since they would cover the die.
route-image: $(FINAL_GDS)
	awk '/^SPECIALNETS/ {skip = 1} !skip {print} /^END SPECIALNETS/ {skip = 0}' $(FINAL_DEF) > $(FINAL_DIR)/picture.def
	cd $(FINAL_DIR) && QT_QPA_PLATFORM=offscreen FINAL_DEF=$(FINAL_DIR)/picture.def IMAGE_FILE=$(FINAL_DIR)/layout.png \
	  FLOW_HOME=$(FLOW_HOME) timeout 600 $(OPENROAD) -exit -no_splash -threads 4 $(abspath flow/route_image.tcl) < /dev/null

# Report the single-cycle loops on the placed and on the routed database
LOOPS_DIR := $(BVHB_BUILD)/loops
LOOPS_MERGE_WIDTH ?= $(or $(MERGE_WIDTH),$(shell sed -n 's/.*parameter int MERGE_WIDTH = \([0-9]*\).*/\1/p' rtl/bvhb.sv))

# After routing every loop and stage output must keep LOOPS_MARGIN_PS for the kit update.
LOOPS_MARGIN_PS ?= 20

.PHONY: loops loops-selftest
loops: $(FINAL_GDS)
	@test -n "$(LOOPS_MERGE_WIDTH)" || { echo "loops: no merge width found" >&2; exit 1; }
	mkdir -p $(LOOPS_DIR)
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_place \
	  LOOPS_STAGE=3_place LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(LOOPS_DIR)/place.tsv
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_final \
	  LOOPS_STAGE=6_final LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(LOOPS_DIR)/final.tsv \
	  LOOPS_MARGIN_PS=$(LOOPS_MARGIN_PS)
	@echo "loops: placed"; cat $(LOOPS_DIR)/place.tsv
	@echo "loops: routed"; cat $(LOOPS_DIR)/final.tsv

# Show that the routed report fails a loop below its margin
loops-selftest: $(FINAL_GDS)
	mkdir -p $(LOOPS_DIR)/selftest
	@if $(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_selftest \
	  LOOPS_STAGE=6_final LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(LOOPS_DIR)/selftest/final.tsv \
	  LOOPS_MARGIN_PS=1000 > $(LOOPS_DIR)/selftest/final.log 2>&1; then \
	  echo "loops-selftest: FAIL, a margin of 1000 ps passed"; exit 1; fi
	@grep -q "^loops: FAIL, .* below the margin of 1000 ps" $(LOOPS_DIR)/selftest/final.log || \
	  { echo "loops-selftest: FAIL, the report failed for another reason"; exit 1; }
	@echo "loops-selftest: PASS, a margin of 1000 ps was refused"

# List the ten worst setup and hold endpoints of the routed design
PATHS_DIR := $(BVHB_BUILD)/paths

.PHONY: paths
paths: $(FINAL_GDS)
	mkdir -p $(PATHS_DIR)
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_paths.tcl) RUN_LOG_NAME_STEM=paths_final \
	  PATHS_STAGE=6_final PATHS_REPORT=$(PATHS_DIR)/final.tsv
	@echo "paths: routed"; cat $(PATHS_DIR)/final.tsv
