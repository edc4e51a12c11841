# Amritsar-BVHB build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

DESIGN := bvhb
BUILD_DIR := build/$(DESIGN)
THREADS ?= 4
PYTHON ?= python3

# RTL sources in compile order
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Liberty of the slow corner
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_SOURCE_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram7_128x64 fakeram_256x64

# Write a hash of the content of $(2), and of the words in $(3), to $(1)
# The file keeps its date while the hash stays the same, so a result that
# depends on it is redone only when the content of an input changes.
define content_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "hash: $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

include $(sort $(wildcard tools/*.mk))

# Count banned cells in the synthesized netlist
# The frozen design may hold SLVT sequential cells, which the kit update swaps.
.PHONY: banned-cells banned-cells-selftest
banned-cells: $(BUILD_DIR)/synth/bvhb.v
	$(PYTHON) scripts/count_banned_cells.py --allow slvt_sequential $<

# Show that the count fails on a netlist with banned cells
banned-cells-selftest:
	@if $(PYTHON) scripts/count_banned_cells.py tests/cases/banned_cells.v; then \
	  echo "banned-cells-selftest: FAIL, tests/cases/banned_cells.v passed"; exit 1; \
	else echo "banned-cells-selftest: PASS, tests/cases/banned_cells.v was refused"; fi

# Check the SLVT share of the placed design, once the check has refused a netlist over the limit
VT_SHARE_DESIGN ?= $(PLACE_DEF)

.PHONY: vt-share
vt-share: $(VT_SHARE_DESIGN)
	@result=$$($(PYTHON) scripts/check_vt_share.py tests/cases/vt_share_over.v || true); \
	if echo "$$result" | grep -q "FAIL, SLVT"; then echo "vt-share: tests/cases/vt_share_over.v refused as it must"; \
	else echo "$$result"; echo "vt-share: FAIL, tests/cases/vt_share_over.v was not refused for its SLVT share"; exit 1; fi
	$(PYTHON) scripts/check_vt_share.py $<
