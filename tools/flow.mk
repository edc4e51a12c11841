# Layout flow on OpenROAD-flow-scripts with laypnr

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
PYTHON ?= python3

BVHB_BUILD := $(abspath build/bvhb)
BVHB_NETLIST ?= build/bvhb/synth/bvhb.v
ORFS_WORK := $(BVHB_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/bvhb/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/bvhb/base
PLACE_DIR := $(BVHB_BUILD)/place
PLACE_DEF := $(PLACE_DIR)/bvhb.def
FLOORPLAN_DEF := $(PLACE_DIR)/bvhb_floorplan.def
FLOW_SOURCES := $(wildcard flow/*.tcl) flow/config.mk $(wildcard constraints/*.sdc)
FLOW_SDC := $(BVHB_BUILD)/flow.sdc

# The netlist comes from synthesis, so the flow's own synthesis only copies it.
# The flow copies its SDC into the results folder, away from the files that the
# SDC sources, so it gets a wrapper that sources the SDC where it stands.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(BVHB_NETLIST)) SDC_FILE=$(FLOW_SDC) NUM_CORES=8

.PHONY: place floorplan-check place-image

place: $(PLACE_DEF)

# Hash the placement inputs
$(BVHB_BUILD)/place_inputs.sha256: FORCE $(BVHB_NETLIST)
	$(call content_hash,$@,$(BVHB_NETLIST) $(FLOW_SOURCES) tools/flow.mk scripts/column_crossings.py,laypnr $(shell $(LAYPNR) -version 2>/dev/null) flow=$(FLOW_HOME))

# Run floorplan, scan, power grid and placement from a clean work folder
$(PLACE_DEF): $(BVHB_BUILD)/place_inputs.sha256
	@test -n "$(LAYPNR)" || { echo "place: laypnr not found"; exit 1; }
	@echo "place: laypnr on $(BVHB_NETLIST), 8 threads"
	rm -rf $(ORFS_WORK) $(PLACE_DIR)
	mkdir -p $(PLACE_DIR)
	echo "source $(abspath constraints/bvhb.sdc)" > $(FLOW_SDC)
	$(ORFS_MAKE) place
	$(ORFS_MAKE) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=floorplan_def \
	  ODB_FILE=$(ORFS_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOORPLAN_DEF)
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=report_place \
	  PLACE_DEF=$(PLACE_DEF) PLACE_REPORTS=$(PLACE_DIR)
	grep -h "^scan\|^floorplan\|^pins" $(ORFS_LOGS)/2_1_floorplan.log $(ORFS_LOGS)/2_2_floorplan_macro.log \
	  $(ORFS_LOGS)/3_3_place_gp.log > $(PLACE_DIR)/hooks.txt
	sed -n '/Final congestion report/,/Total wirelength/p' $(ORFS_LOGS)/report_place.log > $(PLACE_DIR)/congestion.txt
	$(PYTHON) scripts/column_crossings.py $(PLACE_DEF) $(PLACE_DIR)/bvhb.guide | tee $(PLACE_DIR)/crossings.txt

floorplan-check: $(PLACE_DEF)
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) $(PLACE_DEF)

# Draw the placed layout and its congestion with OpenROAD's viewer, and refresh the picture in doc/
place-image: $(PLACE_DEF)
	cd $(PLACE_DIR) && QT_QPA_PLATFORM=offscreen PLACE_DEF=$(PLACE_DEF) PLACE_REPORTS=$(PLACE_DIR) \
	  FLOW_HOME=$(FLOW_HOME) timeout 600 $(OPENROAD) -exit -no_splash -threads 4 $(abspath flow/layout_image.tcl) < /dev/null
	cp $(PLACE_DIR)/layout.png doc/layout.png
