# Kit update ECO on the frozen routed database, with laypnr

ECO_DIR ?= build/eco
ECO_FROZEN_ODB ?= $(ORFS_RESULTS)/6_final.odb
ECO_FROZEN_SDC ?= $(patsubst %.odb,%.sdc,$(ECO_FROZEN_ODB))
ECO_FROZEN_DEF ?= $(FINAL_DEF)
ECO_THREADS ?= 4
ECO_NAME := bvhb_eco
ECO_CONFIG ?= flow/config.mk
ECO_KIT_DIR := $(ECO_DIR)/kit
ECO_PLATFORM := $(ECO_KIT_DIR)/platform
ECO_KIT := $(ECO_KIT_DIR)/kit.log
ECO_REPORT := $(ECO_DIR)/$(ECO_NAME)_report.tsv
ECO_DEF := $(ECO_DIR)/$(ECO_NAME).def
ECO_NETLIST := $(ECO_DIR)/$(ECO_NAME).v
ECO_GDS := $(ECO_DIR)/$(ECO_NAME).gds
ECO_SELFTEST_DIR := build/eco_selftest
ECO_KIT_SOURCES = scripts/eco_kit.py scripts/count_banned_cells.py \
  $(addprefix $(FLOW_HOME)/platforms/asap7/,lef/asap7_tech_1x_201209.lef setRC.tcl rcx_patterns.rules) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*.lef)

# The flow on the generated platform copy, in the ECO's own work folder
ECO_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(ECO_CONFIG)) WORK_HOME=$(abspath $(ECO_DIR))/orfs FLOW_VARIANT=eco \
  OPENROAD_EXE=$(LAYPNR) PLATFORM_DIR=$(abspath $(ECO_PLATFORM)) NUM_CORES=$(ECO_THREADS)
ECO_RESULTS := $(ECO_DIR)/orfs/results/asap7/bvhb/eco

.PHONY: eco-kit eco-kit-selftest eco eco-check eco-check-banned eco-check-banned-selftest \
  eco-check-frozen eco-check-frozen-selftest eco-check-vt-share eco-check-vt-share-selftest

eco-kit: $(ECO_KIT)
eco: $(ECO_GDS)

# Generate the updated technology, RC settings, extraction rules and banned list
$(ECO_KIT_DIR)/inputs.sha256: FORCE
	$(call content_hash,$@,$(ECO_KIT_SOURCES),flow=$(FLOW_HOME))

$(ECO_KIT): $(ECO_KIT_DIR)/inputs.sha256
	$(PYTHON) scripts/eco_kit.py $(ECO_KIT_DIR) | tee $@.new
	mv $@.new $@

# Show that the generator refuses a damaged platform and raises a LEF that has capacitance
eco-kit-selftest:
	rm -rf $(ECO_SELFTEST_DIR)/kit
	mkdir -p $(ECO_SELFTEST_DIR)/kit
	awk '/^LAYER M3$$/ {skip = 1} !skip {print} skip && /^END M3$$/ {skip = 0}' \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef > $(ECO_SELFTEST_DIR)/kit/no_m3.lef
	@if $(PYTHON) scripts/eco_kit.py $(ECO_SELFTEST_DIR)/kit/out --tech-lef $(ECO_SELFTEST_DIR)/kit/no_m3.lef \
	  > $(ECO_SELFTEST_DIR)/kit/no_m3.log 2>&1; then \
	  echo "eco-kit-selftest: FAIL, a technology LEF without M3 passed"; exit 1; fi
	@grep "no layer M3" $(ECO_SELFTEST_DIR)/kit/no_m3.log || \
	  { echo "eco-kit-selftest: FAIL, the LEF without M3 failed for another reason"; exit 1; }
	sed '/^LAYER M3$$/,/^END M3$$/{/CAPACITANCE CPERSQDIST/d}' tests/cases/eco_tech_capacitance.lef \
	  > $(ECO_SELFTEST_DIR)/kit/no_m3_capacitance.lef
	@if $(PYTHON) scripts/eco_kit.py $(ECO_SELFTEST_DIR)/kit/out --tech-lef $(ECO_SELFTEST_DIR)/kit/no_m3_capacitance.lef \
	  > $(ECO_SELFTEST_DIR)/kit/no_m3_capacitance.log 2>&1; then \
	  echo "eco-kit-selftest: FAIL, a technology LEF without CAPACITANCE on M3 passed"; exit 1; fi
	@grep "no CAPACITANCE CPERSQDIST for M3" $(ECO_SELFTEST_DIR)/kit/no_m3_capacitance.log || \
	  { echo "eco-kit-selftest: FAIL, the LEF without M3 capacitance failed for another reason"; exit 1; }
	grep -v "^set_layer_rc -layer M3 " $(FLOW_HOME)/platforms/asap7/setRC.tcl > $(ECO_SELFTEST_DIR)/kit/no_m3_setRC.tcl
	@if $(PYTHON) scripts/eco_kit.py $(ECO_SELFTEST_DIR)/kit/out --setrc $(ECO_SELFTEST_DIR)/kit/no_m3_setRC.tcl \
	  > $(ECO_SELFTEST_DIR)/kit/no_m3_setrc.log 2>&1; then \
	  echo "eco-kit-selftest: FAIL, RC settings without M3 passed"; exit 1; fi
	@grep "0 capacitance settings for M3" $(ECO_SELFTEST_DIR)/kit/no_m3_setrc.log || \
	  { echo "eco-kit-selftest: FAIL, the RC settings without M3 failed for another reason"; exit 1; }
	$(PYTHON) scripts/eco_kit.py $(ECO_SELFTEST_DIR)/kit/out --tech-lef tests/cases/eco_tech_capacitance.lef \
	  > $(ECO_SELFTEST_DIR)/kit/capacitance.log
	@grep -q "CAPACITANCE CPERSQDIST 0.00154 ;" $(ECO_SELFTEST_DIR)/kit/out/platform/lef/eco_tech_capacitance.lef && \
	  grep -q "EDGECAPACITANCE 3.3e-05 ;" $(ECO_SELFTEST_DIR)/kit/out/platform/lef/eco_tech_capacitance.lef && \
	  grep -q "CAPACITANCE CPERSQDIST 0.0014 ;" $(ECO_SELFTEST_DIR)/kit/out/platform/lef/eco_tech_capacitance.lef || \
	  { echo "eco-kit-selftest: FAIL, M3 or M6 of tests/cases/eco_tech_capacitance.lef not as expected"; exit 1; }
	@echo "eco-kit-selftest: PASS, a LEF without M3, a LEF without M3 capacitance and RC settings without M3 were refused, and a LEF with capacitance was raised on M1 to M5 only"

# Run the ECO stage on the frozen database, then stream its GDS
$(ECO_DIR)/inputs.sha256: FORCE $(ECO_KIT)
	$(call content_hash,$@,$(ECO_FROZEN_ODB) $(ECO_FROZEN_SDC) flow/eco.tcl $(ECO_CONFIG) $(ECO_KIT) \
	  $(ECO_KIT_DIR)/banned_cells.txt $(ECO_KIT_DIR)/dont_use.txt $(ECO_KIT_DIR)/replacements.tsv,$(LAYPNR_VERSION) threads=$(ECO_THREADS)$(if $(SETUP_SLACK_MARGIN), margin=$(SETUP_SLACK_MARGIN)))

$(ECO_REPORT): $(ECO_DIR)/inputs.sha256
	@echo "eco: laypnr on $(ECO_FROZEN_ODB), $(ECO_THREADS) threads"
	rm -rf $(ECO_DIR)/orfs $(ECO_REPORT) $(ECO_GDS)
	$(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco \
	  ECO_FROZEN_ODB=$(abspath $(ECO_FROZEN_ODB)) ECO_FROZEN_SDC=$(abspath $(ECO_FROZEN_SDC)) \
	  ECO_DIR=$(abspath $(ECO_DIR)) ECO_NAME=$(ECO_NAME) ECO_BANNED=$(abspath $(ECO_KIT_DIR)/banned_cells.txt) \
	  ECO_DONT_USE=$(abspath $(ECO_KIT_DIR)/dont_use.txt) ECO_REPLACEMENTS=$(abspath $(ECO_KIT_DIR)/replacements.tsv)
	cp $(ECO_DIR)/orfs/logs/asap7/bvhb/eco/eco.log $(ECO_DIR)/eco.log
	@test -f $(ECO_REPORT) || { echo "eco: no report written, see $(ECO_DIR)/eco.log" >&2; exit 1; }
	cat $(ECO_REPORT)

$(ECO_DEF) $(ECO_NETLIST): $(ECO_REPORT)
	@test -f $@ || { echo "eco: $@ was not written" >&2; exit 1; }

# Stream with the platform's layer map, the DEF beside the layout's technology file
$(ECO_GDS): $(ECO_REPORT)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_DEF) $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS_MAKE) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

eco-check: eco-check-banned eco-check-banned-selftest eco-check-frozen eco-check-frozen-selftest \
  eco-check-vt-share eco-check-vt-share-selftest

# No banned cell in the ECO netlist
eco-check-banned: $(ECO_NETLIST)
	$(PYTHON) scripts/count_banned_cells.py $(ECO_NETLIST)

# Show that the count refuses an SLVT flop, which the frozen design may hold
eco-check-banned-selftest:
	@if $(PYTHON) scripts/count_banned_cells.py tests/cases/eco_slvt_flop.v; then \
	  echo "eco-check-banned-selftest: FAIL, tests/cases/eco_slvt_flop.v passed"; exit 1; \
	else echo "eco-check-banned-selftest: PASS, tests/cases/eco_slvt_flop.v was refused"; fi

# At least 90% of the frozen instances at their frozen places
eco-check-frozen: $(ECO_DEF)
	$(PYTHON) scripts/check_frozen_locations.py $(ECO_FROZEN_DEF) $(ECO_DEF)

# Show that the check refuses a layout with 2 of 10 cells moved
eco-check-frozen-selftest:
	@if $(PYTHON) scripts/check_frozen_locations.py tests/cases/frozen_locations_start.def \
	  tests/cases/frozen_locations_moved.def; then \
	  echo "eco-check-frozen-selftest: FAIL, tests/cases/frozen_locations_moved.def passed"; exit 1; \
	else echo "eco-check-frozen-selftest: PASS, tests/cases/frozen_locations_moved.def was refused"; fi

# SLVT share of the ECO layout
eco-check-vt-share: $(ECO_DEF)
	$(PYTHON) scripts/check_vt_share.py $(ECO_DEF)

# Show that the share check refuses a netlist over the limit
eco-check-vt-share-selftest:
	@if $(PYTHON) scripts/check_vt_share.py tests/cases/vt_share_over.v; then \
	  echo "eco-check-vt-share-selftest: FAIL, tests/cases/vt_share_over.v passed"; exit 1; \
	else echo "eco-check-vt-share-selftest: PASS, tests/cases/vt_share_over.v was refused"; fi

# Report the single-cycle loops at the new capacitance, on the frozen and on the ECO database
# Both read wires extracted with the updated rules, the frozen one before any repair.
ECO_LOOPS_DIR := $(ECO_DIR)/loops

.PHONY: loops-eco
loops-eco: $(ECO_GDS)
	@test -n "$(LOOPS_MERGE_WIDTH)" || { echo "loops-eco: no merge width found" >&2; exit 1; }
	mkdir -p $(ECO_LOOPS_DIR) $(ECO_RESULTS)
	cp $(ECO_FROZEN_ODB) $(ECO_RESULTS)/6_frozen.odb
	cp $(ECO_FROZEN_SDC) $(ECO_RESULTS)/6_frozen.sdc
	cp $(ECO_DIR)/$(ECO_NAME)_frozen.spef $(ECO_RESULTS)/6_frozen.spef
	cp $(ECO_DIR)/$(ECO_NAME).odb $(ECO_RESULTS)/6_final.odb
	cp $(ECO_DIR)/$(ECO_NAME).sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_DIR)/$(ECO_NAME)_eco.spef $(ECO_RESULTS)/6_final.spef
	$(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_frozen \
	  LOOPS_STAGE=6_frozen LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(abspath $(ECO_LOOPS_DIR))/frozen.tsv
	$(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_loops.tcl) RUN_LOG_NAME_STEM=loops_eco \
	  LOOPS_STAGE=6_final LOOPS_MERGE_WIDTH=$(LOOPS_MERGE_WIDTH) LOOPS_REPORT=$(abspath $(ECO_LOOPS_DIR))/eco.tsv \
	  LOOPS_MARGIN_PS=0
	@echo "loops-eco: frozen at the new capacitance"; cat $(ECO_LOOPS_DIR)/frozen.tsv
	@echo "loops-eco: ECO"; cat $(ECO_LOOPS_DIR)/eco.tsv

# List the ten worst setup and hold endpoints of the ECO database at the new capacitance
.PHONY: paths-eco
paths-eco: $(ECO_GDS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_DIR)/$(ECO_NAME).odb $(ECO_RESULTS)/6_final.odb
	cp $(ECO_DIR)/$(ECO_NAME).sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_DIR)/$(ECO_NAME)_eco.spef $(ECO_RESULTS)/6_final.spef
	$(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_paths.tcl) RUN_LOG_NAME_STEM=paths_eco \
	  PATHS_STAGE=6_final PATHS_REPORT=$(abspath $(ECO_DIR))/paths.tsv
	@echo "paths-eco: routed"; cat $(ECO_DIR)/paths.tsv
