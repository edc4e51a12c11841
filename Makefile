# Amritsar-BVHB build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

DESIGN := bvhb

# Level of the build: the released block, or the 1,200 MHz grade (GRADE=1200) in folders of its own
GRADE ?=
ifneq ($(filter-out 1200,$(GRADE)),)
$(error GRADE is empty or 1200, not '$(GRADE)')
endif
LEVEL := $(DESIGN)$(if $(GRADE),_$(GRADE))
BUILD_DIR := build/$(LEVEL)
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
# depends on it is redone only when the content of an input changes. Paths are
# written relative to the checkout, so that a build folder moved to another
# checkout keeps its stages, and each call writes its own temporary file, since
# the lanes of make signoff can hash the same stage at once.
define content_hash
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { sha256sum $(2) | sed 's| $(CURDIR)/| |'; echo '$(3)'; } > $$new; \
	  if cmp -s $$new $(1); then rm -f $$new; else mv -f $$new $(1); echo "hash: $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

include $(sort $(wildcard tools/*.mk))

# Count banned cells in the synthesized netlist
# The frozen design may hold SLVT sequential cells, which the kit update swaps.
.PHONY: banned-cells banned-cells-selftest
BANNED_NETLIST ?= $(BUILD_DIR)/synth/bvhb.v
banned-cells: $(BANNED_NETLIST)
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

# Show that the floorplan check fails on a placed layout with a turned macro and a pin on the wrong edge
.PHONY: floorplan-check-selftest
floorplan-check-selftest: $(PLACE_DEF)
	@mkdir -p build/selftest
	sed -E -e '/^ *- u_buffer_a\.u_bank0\.u_macro fakeram7_128x64 /s/\) FN ;/) N ;/' $(PLACE_DEF) > build/selftest/turned_macro.def
	@if cmp -s $(PLACE_DEF) build/selftest/turned_macro.def; then echo "floorplan-check-selftest: FAIL, no macro was turned"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) build/selftest/turned_macro.def > build/selftest/turned_macro.log 2>&1; then \
	  echo "floorplan-check-selftest: FAIL, a turned buffer A macro passed"; exit 1; \
	else echo "floorplan-check-selftest: PASS, a turned buffer A macro was refused"; fi

# Checks of a landing, in three lanes side by side
CI_SIGNOFF_OUT := build/signoff/ci
CI_FUNCTION := lock,design,bench,coverage,mutants
.PHONY: ci
ci:
	$(PYTHON) scripts/run_checks.py --logs build/ci \
	  --lane "model=$(PYTHON) -m pytest -p no:cacheprovider -q tests/model ;; \
	    elaboration=tests/elab/run.sh ;; \
	    function=signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION) -j 4 --out $(CI_SIGNOFF_OUT)/function ;; \
	    reset_xcheck=tests/xcheck/run.sh" \
	  --lane "unit_merge=tests/unit/run_merge.sh ;; \
	    unit_emitter=tests/unit/run_emitter.sh ;; \
	    unit_ingest=tests/unit/run_units_a.sh ;; \
	    unit_control=tests/unit/run_units_b.sh" \
	  --lane "synth=$(MAKE) synth ;; \
	    banned_cells=$(MAKE) banned-cells banned-cells-selftest ;; \
	    vt_share=$(MAKE) vt-share ;; \
	    place=$(MAKE) place ;; \
	    floorplan=$(MAKE) floorplan-check floorplan-check-selftest ;; \
	    early=signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF) -j 4 --out $(CI_SIGNOFF_OUT)/early ;; \
	    scan_shift=$(MAKE) scan-sim ;; \
	    equivalence=$(MAKE) equivalence EQUIV_NETLIST=$(SCAN_NETLIST)"

# Rebuild both levels, frozen and ECO, to GDS and the hand-off views, then run both
# sign-off configurations and the project's own checks of each level
# SIGNOFF_FLAGS=--release makes both sign-off runs the release gate.
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
FINAL_NETLIST := $(ORFS_RESULTS)/6_final.v
.PHONY: signoff
signoff:
	$(MAKE) final
	$(MAKE) eco
	$(MAKE) views
	$(MAKE) views-eco
	$(PYTHON) scripts/run_checks.py --logs build/signoff_checks --keep-going \
	  --lane "frozen_signoff=signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) -j 8 --out $(SIGNOFF_OUT) ;; \
	    frozen_reset_xcheck=tests/xcheck/run.sh ;; \
	    frozen_scan_shift=$(MAKE) scan-sim SCAN_DB=$(ORFS_RESULTS)/6_final.odb SCAN_DIR=build/scan_final ;; \
	    frozen_vt_share=$(MAKE) vt-share VT_SHARE_DESIGN=$(FINAL_DEF) ;; \
	    frozen_banned_cells=$(MAKE) banned-cells banned-cells-selftest BANNED_NETLIST=$(FINAL_NETLIST) ;; \
	    frozen_floorplan=$(MAKE) floorplan-check floorplan-check-selftest ;; \
	    frozen_loops=$(MAKE) loops loops-selftest" \
	  --lane "eco_signoff=signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) -j 6 --out $(SIGNOFF_OUT)_eco ;; \
	    eco_checks=$(MAKE) eco-check eco-kit-selftest ;; \
	    eco_scan_shift=$(MAKE) scan-sim SCAN_DB=$(ECO_DIR)/$(ECO_NAME).odb SCAN_DIR=build/scan_eco ;; \
	    eco_loops=$(MAKE) loops-eco" \
	  --level frozen=frozen_ --level eco=eco_

# Layout picture by unit, drawn with OpenROAD
UNIT_IMAGE_DEF ?= build/bvhb/final/bvhb.def
UNIT_IMAGE_OUT ?= build/bvhb/images/units.png
IMAGE_THREADS ?= 2

# Draw the cells coloured by unit, with the macros labelled and a legend
# The picture only reads the DEF, so it never starts a layout stage.
.PHONY: unit-image
unit-image:
	@test -f $(UNIT_IMAGE_DEF) || { echo "unit-image: no $(UNIT_IMAGE_DEF), route the design or give UNIT_IMAGE_DEF" >&2; exit 1; }
	@echo "unit-image: $(UNIT_IMAGE_DEF) to $(UNIT_IMAGE_OUT)"
	mkdir -p $(dir $(UNIT_IMAGE_OUT))
	rm -f $(UNIT_IMAGE_OUT)
	cd $(dir $(UNIT_IMAGE_OUT)) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  UNIT_IMAGE_DEF=$(abspath $(UNIT_IMAGE_DEF)) UNIT_IMAGE_OUT=$(abspath $(UNIT_IMAGE_OUT)) \
	  timeout 600 $(OPENROAD) -exit -no_splash -threads $(IMAGE_THREADS) $(abspath flow/unit_image.tcl) < /dev/null
	@test -s $(UNIT_IMAGE_OUT) || { echo "unit-image: no picture written" >&2; exit 1; }
