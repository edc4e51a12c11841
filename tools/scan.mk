# Scan shift simulation of the placed netlist with laypnr and poppy

SCAN_DIR := build/scan
SCAN_DB ?= $(ORFS_RESULTS)/3_place.odb
SCAN_STITCH_REPORT ?= $(PLACE_DIR)/hooks.txt
SCAN_NETLIST := $(SCAN_DIR)/bvhb_placed.v
SCAN_SPARES ?=
SCAN_BALANCE ?=

# Write the stitched netlist from the placed database
$(SCAN_NETLIST): $(PLACE_DEF) $(SCAN_DB) tests/scan/write_netlist.tcl
	@test -n "$(LAYPNR)" || { echo "scan-sim: laypnr not found"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "scan-sim: netlist of $(SCAN_DB)"
	SCAN_DB=$(abspath $(SCAN_DB)) SCAN_NETLIST=$(abspath $@) \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) tests/scan/write_netlist.tcl

# Shift patterns through every chain, on the netlist and on a copy with two links swapped
.PHONY: scan-sim
scan-sim: $(SCAN_NETLIST)
	SIM_THREADS=$(THREADS) SCAN_SPARES='$(SCAN_SPARES)' SCAN_BALANCE='$(SCAN_BALANCE)' tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_STITCH_REPORT) $(SCAN_DIR)
